# The spread of core_clk arrival over the top's registers on one database,
# at SS on placement estimates as the clock-tree stage reads it: the
# earliest and latest registers by name, the count of registers over 660 ps
# and under 560 ps by unit, and each SRAM clock pin's arrival.
#   LEVEL=pcs_monitor ODB=<database> PROJECT_DIR=$PWD openroad -no_init -exit -threads 2 scripts/core_clock_spread_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(ODB)
read_corners func
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
source $project/flow/$level/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set rows {}
dict for {pin corners} $latencies {
  lappend rows [list [get_full_name $pin] [expr {[dict get $corners ss] * 1e12}]]
}
if {![llength $rows]} {
  puts "FAIL no core_clk register arrival"
  exit 1
}
set rows [lsort -real -index 1 $rows]
set mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
puts [format "core_clk: %d registers, %.1f to %.1f ps, mean %.1f ps" [llength $rows] \
  [lindex $rows 0 1] [lindex $rows end 1] $mean]
puts "earliest:"
foreach row [lrange $rows 0 14] {
  puts [format "  %6.1f %s" [lindex $row 1] [lindex $row 0]]
}
puts "latest:"
foreach row [lrange $rows end-29 end] {
  puts [format "  %6.1f %s" [lindex $row 1] [lindex $row 0]]
}
foreach {title low high} {"over 660 ps" 660 1e9 "under 560 ps" -1e9 560} {
  set groups {}
  foreach row $rows {
    set time [lindex $row 1]
    if {$time > $low && $time < $high} {
      regexp {^([^/.\[]+)} [lindex $row 0] -> unit
      dict incr groups $unit
    }
  }
  puts "$title by unit: $groups"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set time [pin_arrival [$inst getName]/clk core_clk]
  puts [format "%s clk %.1f ps, %+.1f ps from the mean" [$inst getName] $time [expr {$time - $mean}]]
}
