# Where the core clock tree could feed each SRAM's clock buffer: for each
# SRAM clock pin, its present arrival against its target (the registers'
# mean less the scheduled offset), and the earliest arrival on the ungated
# core clock tree within several reaches, measured two ways: to a net's
# driver (as the clock-tree stage searched up to the eleventh pass) and to
# any buffer pin of the net, the driver or a sink (a net can be tapped
# anywhere along its route). Read
# only; placement estimates with clock wires as the clock-tree stage takes
# them.
#   LEVEL=pcs_monitor ODB=<clock-tree database> PROJECT_DIR=$PWD openroad -no_init -exit -threads 4 scripts/sram_tap_probe.tcl
source $::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(ODB)
read_libraries SS
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
source $project/flow/$level/clock_tree.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set mean [register_mean core_clk]
puts [format "core_clk registers' mean at SS: %.1f ps" $mean]

# the buffer pins of the ungated core clock tree's buffer nets (its
# registers are leaves, later than any target): net, driver?, x, y, arrival
set points {}
foreach net [$block getNets] {
  if {![regexp {^(clknet_\w+_)?core_clock(_regs)?$} [$net getName]]} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach pin [$net getITerms] {
    if {![string match BUF* [[[$pin getInst] getMaster] getName]]} continue
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $arrivals core_clk ss]} continue
    lassign [$pin getAvgXY] found x y
    lappend points [list [$net getName] [expr {$pin eq $driver}] $x $y \
      [expr {[dict get $arrivals core_clk ss] * 1e12}]]
  }
}
puts "[llength $points] pins on the core clock tree's buffer nets"

set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  regexp {\[([0-7])\\?\]} $name -> lane
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set target [expr {$mean - [lindex $sram_offsets $lane]}]
  if {[catch {set now [pin_arrival $name/clk core_clk]}]} {
    puts "$name: no core_clk arrival"
    incr missing
    continue
  }
  puts [format "\nSRAM %d (%s) at (%.1f, %.1f) um: arrival %.1f ps, target %.1f ps" \
    $lane $name [expr {$px / double($micron)}] [expr {$py / double($micron)}] $now $target]
  foreach reach {150 250 400} {
    foreach kind {driver pin} {
      set best ""
      foreach point $points {
        lassign $point net is_driver x y arrival
        if {$kind eq "driver" && !$is_driver} continue
        if {abs($x - $px) + abs($y - $py) > $reach * $micron} continue
        if {$best eq "" || $arrival < [lindex $best 1]} {
          set best [list $net $arrival [expr {(abs($x - $px) + abs($y - $py)) / double($micron)}]]
        }
      }
      if {$best eq ""} {
        puts [format "  within %3d um of a %-6s: none" $reach $kind]
      } else {
        puts [format "  within %3d um of a %-6s: earliest %.1f ps on %s, %.0f um away" \
          $reach $kind [lindex $best 1] [lindex $best 0] [lindex $best 2]]
      }
    }
  }
}
if {$missing} {
  puts "FAIL $missing SRAM clock pins without an arrival"
  exit 1
}
