set project [file normalize [file dirname [info script]]/..]
set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project/build/budgets"}]
file mkdir $out

# insertion and skew targets at SS, in ps
set targets {
  core_clk {595 100}
  rx_clk_* {350 80}
}
set offset_limit 120

# Registers clocked apart on purpose, one name a line, in which * and ? are
# wildcards and brackets are part of the name. The rest are held to the skew
# target.
set scheduled {}
if {[info exists ::env(SCHEDULED_OFFSETS)]} {
  set file [open $::env(SCHEDULED_OFFSETS)]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend scheduled [string map {[ \\[ ] \\]} [string trim $line]]
    }
  }
  close $file
}

proc listed {register} {
  foreach pattern $::scheduled {
    if {[string match $pattern $register]} {
      return 1
    }
  }
  return 0
}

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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SS libraries
foreach flavour {L R SL} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_SS_nldm_${release}.lib*]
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

# clock tree
# A leaf of the tree drives a few tens of clock pins. A net with more than
# this has no tree above it.
set untreed_fanout 64
set sinks {}
foreach pin [all_registers -clock_pins] {
  set net [$pin net]
  if {$net ne "NULL"} {
    dict incr sinks [get_full_name $net]
  }
}
lassign [lrange [lsort -stride 2 -index 1 -integer -decreasing $sinks] 0 1] fullest_net fullest
if {$fullest > $untreed_fanout} {
  verdict 0 "clock tree: none ($fullest_net drives $fullest clock pins), so insertion, skew and offsets can't be measured"
  finish
}

# parasitics
set unread {}
foreach {level folder} $levels {
  set spef $folder/parasitics/SS.spef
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
}

# clocks through the tree
set ::clock_tree_built 1
read_sdc $project/constraints/pcs_monitor.func.sdc
set_propagated_clock [all_clocks]

# partition port registers
# Registers that a partition port drives or is driven by, through logic, on
# either side of the boundary. Clock and scan ports are left out.
set port_registers {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[regexp {/(core_clk|rx_clk|scan_clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_full_name $pin]]} continue
    set ends [concat [get_fanout -from $pin -flat -endpoints_only] [get_fanin -to $pin -flat -startpoints_only]]
    foreach end $ends {
      set instance [$end instance]
      if {$instance ne "NULL" && [$instance is_leaf]} {
        dict set port_registers [get_full_name $instance] 1
      }
    }
  }
}
puts "note  [dict size $port_registers] partition port registers"

# arrivals at SS, midway between early and late
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrivals $clock [get_full_name [$pin instance]] [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}

# SRAM clock pins, which the timer does not count as registers
foreach sram [get_cells -filter "ref_name == fakeram_256x64"] {
  set pin [$sram find_pin clk]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict set arrivals $clock [get_full_name $sram] [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}

set report [open $out/clock_offsets.rpt w]
puts $report [format "%-70s %-10s %10s %10s  %s" register clock "arrival ps" "offset ps" listed]
set offsets_found 0
foreach clock [lsort -dictionary [dict keys $arrivals]] {
  set target ""
  foreach {pattern figures} $targets {
    if {[string match $pattern $clock]} {
      set target $figures
    }
  }
  set registers [dict get $arrivals $clock]
  set values [dict values $registers]
  if {$target eq ""} {
    puts [format "note  %s: %d registers, mean %.1f ps, skew %.1f ps, no target" $clock [llength $values] \
      [mean $values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    continue
  }
  lassign $target insertion skew_limit

  # Registers further than half the skew target from the balanced arrival
  # are offsets. The balanced arrival starts as the mean of all and is taken
  # again over the rest until it settles.
  set half [expr {$skew_limit / 2.0}]
  set centre [mean $values]
  for {set round 0} {$round < 20} {incr round} {
    set balanced [lmap arrival $values {expr {abs($arrival - $centre) <= $half ? $arrival : [continue]}}]
    if {![llength $balanced] || abs([mean $balanced] - $centre) < 0.01} break
    set centre [mean $balanced]
  }
  if {![llength $balanced]} {
    verdict 0 "$clock: no register near the mean arrival of [format %.1f $centre] ps"
    continue
  }
  set offsets [dict filter $registers script {register arrival} {expr {abs($arrival - $centre) > $half}}]
  verdict [expr {abs($centre - $insertion) <= $half}] [format "%s insertion %.1f ps over %d registers, target %d ps within %.0f ps" \
    $clock $centre [llength $balanced] $insertion $half]

  # offsets
  set widest 0.0
  set at_ports {}
  set unlisted {}
  foreach {register arrival} [lsort -stride 2 -index 1 -real $offsets] {
    set offset [expr {$arrival - $centre}]
    set planned [listed $register]
    puts $report [format "%-70s %-10s %10.1f %+10.1f  %s" $register $clock $arrival $offset [expr {$planned ? "yes" : "no"}]]
    set widest [expr {max($widest, abs($offset))}]
    if {[dict exists $port_registers $register]} {
      lappend at_ports $register
    }
    if {!$planned} {
      lappend unlisted $arrival
    }
  }

  # skew over every register that is not a listed offset
  set held [concat $balanced $unlisted]
  set skew [expr {[tcl::mathfunc::max {*}$held] - [tcl::mathfunc::min {*}$held]}]
  verdict [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps over %d registers, %d of them unlisted offsets, at most %d ps" \
    $clock $skew [llength $held] [llength $unlisted] $skew_limit]
  incr offsets_found [dict size $offsets]
  verdict [expr {$widest <= $offset_limit}] [format "%s %d offsets, %d of them listed, widest %.1f ps, within %d ps" \
    $clock [dict size $offsets] [expr {[dict size $offsets] - [llength $unlisted]}] $widest $offset_limit]
  verdict [expr {![llength $at_ports]}] "$clock offsets on partition port registers: [llength $at_ports] [join [lrange $at_ports 0 2] {, }]"
}
close $report
puts "note  $offsets_found offsets in $out/clock_offsets.rpt"

finish
