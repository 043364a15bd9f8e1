set project [file normalize [file dirname [info script]]/..]
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project/build/budgets"}]
file mkdir $out

set passed 0
set failed 0
proc verdict {ok text} {
  global passed failed
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# libraries of the corner
# The SRAM has a typical view only, which the SDC derates.
foreach flavour {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# both netlists, one partition for its eight instances
set levels [list pcs_monitor $::env(TOP) pcs_lane $::env(LANE)]
foreach {level folder} $levels {
  if {![file readable $folder/layout/final.v]} {
    verdict 0 "$level netlist: no file $folder/layout/final.v"
    finish
  }
}
read_verilog $::env(LANE)/layout/final.v
read_verilog $::env(TOP)/layout/final.v
link_design pcs_monitor

# eight partitions from their netlist, and a timing view for every cell
set lanes {}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} {
    if {[[$cell cell] name] eq "pcs_lane"} {
      lappend lanes [get_full_name $cell]
    }
  } elseif {[$cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8 || [llength $unlinked]} {
  verdict 0 "link: [llength $lanes] of 8 partitions linked, [llength $unlinked] cells without a timing view [lrange $unlinked 0 2]"
  finish
}

# parasitics
set unread {}
foreach {level folder} $levels {
  set spef $folder/parasitics/$corner.spef
  if {![file readable $spef]} {
    lappend unread $level
    continue
  }
  if {$level eq "pcs_lane"} {
    foreach lane $lanes {
      read_spef -path $lane $spef
    }
  } else {
    read_spef $spef
  }
  puts "note  parasitics $spef"
}
if {[llength $unread]} {
  verdict 0 "parasitics: none for [join $unread { and }], so their wires are timed without resistance or capacitance"
} else {
  verdict 1 "parasitics read for both levels"
  report_parasitic_annotation
}

# clock tree
# A leaf of the tree drives a few tens of clock pins. A net with more than
# this has no tree above it, and the clocks stay ideal.
set untreed_fanout 64
set sinks {}
foreach pin [all_registers -clock_pins] {
  set net [$pin net]
  if {$net ne "NULL"} {
    dict incr sinks [get_full_name $net]
  }
}
set fullest [lrange [lsort -stride 2 -index 1 -integer -decreasing $sinks] 0 1]
set tree [expr {[lindex $fullest 1] <= $untreed_fanout}]
if {$tree} {
  set ::clock_tree_built 1
  verdict 1 "clock tree built (at most [lindex $fullest 1] clock pins a net), clocks propagated"
} else {
  verdict 0 "clock tree: none ([lindex $fullest 0] drives [lindex $fullest 1] clock pins), clocks ideal"
}

read_sdc $project/constraints/pcs_monitor.$mode.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}

# setup and hold
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    verdict 0 "$mode $corner $check: no path timed"
    continue
  }
  set violations [sta::endpoint_violation_count $side]
  verdict [expr {$worst >= 0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
    $mode $corner $check [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $violations]
  report_checks -path_delay $side -group_path_count 20 -format end > $out/flat_${mode}_${corner}_$check.rpt
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/flat_${mode}_${corner}_$check.rpt
}

finish
