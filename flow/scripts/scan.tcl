source [file dirname [info script]]/common.tcl

# synthesized netlist
foreach lef $lefs {
  read_lef $lef
}
read_libraries SS
read_verilog $::env(STAGE_INPUT)
link_design $level
set block [ord::get_db_block]

# scan flops
# Synthesis maps every register to DFFHQN. Each one becomes the SDFH of the
# same drive and flavour, which also has only QN, so the function is the same
# while scan_en is low. The odb swap keeps the instance name; SI stays open
# until the chains are stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 1 "$swapped flops swapped for scan flops"

set plain [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
if {$plain} {
  utl::error FLW 2 "$plain flops have no scan twin"
}

write_db $::env(STAGE_OUTPUT)
