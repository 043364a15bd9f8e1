# One setup path with its clock expanded, on a database's placement
# estimate (clock wires at M5, as the clock-tree stage takes them) and, with
# GRT=1, on a new global route of the same database with the flow's layer
# adjustments, so that the stages whose delay moves between the two
# estimates can be read off. ENDPOINT names the path's data pin.
#   LEVEL=pcs_monitor ODB=<database> ENDPOINT=<pin> [GRT=1] PROJECT_DIR=$PWD openroad -no_init -exit -threads 2 scripts/setup_path_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(ODB)
read_corners func
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set endpoint [get_pins $::env(ENDPOINT)]
if {![llength $endpoint]} {
  puts "FAIL no pin $::env(ENDPOINT)"
  exit 1
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "\n===== placement estimate"
report_checks -path_delay max -scenes ss -to $endpoint -format full_clock_expanded -digits 1
if {[info exists ::env(GRT)]} {
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route -congestion_iterations $congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
  puts "\n===== global route estimate"
  report_checks -path_delay max -scenes ss -to $endpoint -format full_clock_expanded -digits 1
}
