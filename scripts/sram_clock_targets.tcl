# Clock offset targets for the histogram SRAMs, from the slack on both sides
# of each SRAM on a routed top: setup at SS and hold at FF into its inputs
# (address, write data and enables) and out of its read data. Moving an
# SRAM's clock later by x ps gives its inputs x ps more setup and x ps less
# hold, and its read data x ps less setup and x ps more hold. The target
# balances the two setup slacks within the hold slacks and within the 120 ps
# limit on a scheduled offset less a 20 ps guard, which leaves room for the
# tree's scatter from the clock tree to the routed top.
#
# ODB=database SPEF=parasitics [OUT=folder] openroad -no_init -exit scripts/sram_clock_targets.tcl
set project [file normalize [file dirname [info script]]/..]
set ::env(PROJECT_DIR) $project
set ::env(LEVEL) pcs_monitor
source $project/flow/scripts/common.tcl

set offset_limit 120
set offset_guard 20
set hold_floor 5
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project/build/budgets"}]
file mkdir $out

foreach variable {ODB SPEF} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL  no readable file in $variable"
    exit 1
  }
}

read_db $::env(ODB)
read_corners func
set ::clock_tree_built 1
read_sdc $project/constraints/pcs_monitor.func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# worst slack over paths ending at (to) or starting from (from) the pins
proc worst {side pins delay corner} {
  set paths [find_timing_paths -$side $pins -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  expr {[[lindex $paths 0] slack] * 1e12}
}

proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  expr {[dict get $found core_clk $corner] * 1e12}
}

set balanced [expr {1e12 * [mean [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {dict get $corners ss}]]}]

set report [open $out/sram_clock_targets.rpt w]
puts $report [format "registers' mean core_clk arrival at SS %.1f ps" $balanced]
puts $report [format "%-44s %8s %8s %8s %8s %8s %8s %8s" sram offset in_setup in_hold rd_setup rd_hold shift target]
set failed 0
foreach sram [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]] {
  set inputs [get_pins -quiet [list $sram/addr_in* $sram/wd_in* $sram/we_in $sram/ce_in]]
  set outputs [get_pins -quiet $sram/rd_out*]
  set in_setup [worst to $inputs max ss]
  set in_hold [worst to $inputs min ff]
  set rd_setup [worst from $outputs max ss]
  set rd_hold [worst from $outputs min ff]
  if {"" in [list $in_setup $in_hold $rd_setup $rd_hold]} {
    puts "FAIL  $sram: a side has no timed path ($in_setup $in_hold $rd_setup $rd_hold)"
    incr failed
    continue
  }
  set offset [expr {[arrival $sram/clk ss] - $balanced}]

  # the later shift that balances both setup slacks, then held to the hold
  # slacks and the offset limit
  set shift [expr {($rd_setup - $in_setup) / 2.0}]
  set shift [expr {min($shift, $in_hold - $hold_floor)}]
  set shift [expr {max($shift, $hold_floor - $rd_hold)}]
  set reach [expr {$offset_limit - $offset_guard}]
  set shift [expr {min(max($shift, -$reach - $offset), $reach - $offset)}]
  set target [expr {$offset + $shift}]
  puts $report [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $sram $offset $in_setup $in_hold $rd_setup $rd_hold $shift $target]
}
close $report
puts [exec cat $out/sram_clock_targets.rpt]
exit [expr {$failed > 0}]
