source [file dirname [info script]]/common.tcl

read_db $::env(STAGE_INPUT)
check_macro_placement
read_libraries SS
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_dont_use $dont_use

# port buffers
# Synthesis buffers go, so that placement sizes the nets itself; every port
# then gets its own buffer next to the pin.
remove_buffers
buffer_ports -inputs -outputs

# threshold flavours
# Synthesis sees SLVT cells as fast and no larger, and takes them wherever it
# can. Each starts here as its LVT twin of the same footprint; timing repair
# takes SLVT back only where a path needs it, which keeps the SLVT share low.
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} $name _L]]
  }
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# electrical repair
repair_design
global_connect
check_supplies

report_stage_timing "after global placement"
write_db $::env(STAGE_OUTPUT)
