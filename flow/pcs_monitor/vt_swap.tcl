# Setup repair on the routed top by threshold-voltage swaps alone
#
# The ECO stage repairs setup on the extracted wires, but the nets that its
# cells change are routed again, and the new wires cost back what the repair
# gained: on top-route-8 setup went from -95.0 ps to +5.1 ps at the repair
# and to -68.7 ps on the routed change's own extraction (the crossbar's
# stage registers of lanes 0 and 1, and the receive capture registers
# behind the hold mend's delay cells). This stage works on the written
# database's own extraction and changes only a cell's threshold-voltage
# flavour (R to L, L to SL). The kit draws the three flavours of a cell with
# the same pins and outline, and they differ only in their implant layers,
# so no wire is touched and nothing is routed again: the timing that this
# stage reports is the timing of the wires that sign-off extracts.
#
# A cell is swapped when its output's setup slack at SS is under the margin,
# and kept so only if the hold slack at each of its pins, at every corner
# in both modes, stays at or over a floor, since a faster cell also shortens
# the hold paths through it, and a faster register has another hold time.
# Cells are found from the timer's instances, not by name: on the tenth
# pass a lookup by name missed every cell whose name holds brackets, the
# registers among them, and left setup at -19.2 ps on a path from a
# crossbar register (u_lane_crossbar/rx_data_held[717]). Cells of the clock
# network keep their flavour, so the clock arrivals do not move.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
set base [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]
read_corners $repair_modes
source $kit/setRC.tcl

# parasitics of the routed wires, in a session of its own (extraction drops
# the router's patches in the database that it reads), read into every
# scene (port_references.tcl)
set script ${base}_extract.tcl
set file [open $script w]
puts $file "source \$::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$kit/rcx_patterns.rules
write_spef ${base}.spef
file delete \[\[ord::get_db_block\] getName\].totCap"
close $file
file delete ${base}.spef
exec openroad -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
  $script >& ${base}_extract.log
if {![file exists ${base}.spef]} {
  utl::error FLW 77 "extraction of $::env(STAGE_INPUT) wrote no ${base}.spef"
}
file delete $script
source $project/flow/scripts/port_references.tcl
scene_parasitics ${base}.spef

set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
read_repair_modes
source $project/flow/pcs_monitor/partition_hold.tcl
partition_hold_uncertainty 0
port_reference_uncertainty 0

report_worst_slack -max
report_worst_slack -min

# cells that may change flavour: placed standard cells off the clock network
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    return ""
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  set found [[ord::get_db] findMaster $stem$next]
  if {$found eq "NULL"} {
    return ""
  }
  return $found
}

# Each swap is kept only if the hold slack at the cell's output, which is
# the worst over every path through the cell, stays at or over the floor.
# The cells are taken worst setup first, one at a time, and the timing is
# updated after each. A first version swapped every candidate of a round at
# once with a 15 ps guard on each cell's own hold slack; on top-route-8 that
# gave setup +3.7 ps but shift-mode hold -7.2 ps at FF on the receive capture
# registers' PHY inputs, where several swapped cells share a path.
set setup_margin 5
set hold_floor 3
set total 0
for {set round 0} {$round < 3} {incr round} {
  set candidates {}
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF" || $setup >= $setup_margin} continue
    set dbinst [sta::sta_to_db_inst [$pin instance]]
    if {$dbinst eq "NULL" || [dict exists $clock_cells [$dbinst getName]]} continue
    if {[$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock]} continue
    if {[faster [[$dbinst getMaster] getName]] eq ""} continue
    lappend candidates [list $setup $dbinst $pin]
  }
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate first dbinst pin
    set setup [get_property $pin slack_max]
    if {$setup >= $setup_margin} continue
    set old [$dbinst getMaster]
    set new [faster [$old getName]]
    if {$new eq ""} continue
    $dbinst swapMaster $new
    # every pin of the cell: a faster register also changes the hold time
    # at its data and scan inputs
    set hold INF
    foreach cell_pin [get_pins -of_objects [$pin instance]] {
      set slack [get_property $cell_pin slack_min]
      if {$slack ne "" && $slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$hold ne "INF" && $hold < $hold_floor} {
      $dbinst swapMaster $old
      incr kept
      continue
    }
    incr swapped
  }
  utl::info FLW 78 "round $round: [llength $candidates] cells under the setup margin, $swapped to a faster flavour, $kept kept back for hold"
  incr total $swapped
  report_worst_slack -max
  report_worst_slack -min
  if {!$swapped} break
}
utl::info FLW 79 "threshold-voltage swaps on the routed top: $total"

# slew by flavour
# The ECO stage's repair_design works on global-route estimates, and the
# routed wires can end over the limit: on make-signoff-15 three nets of
# 217 to 242 um along the partitions' north edges read up to 333 ps of slew
# at SS against 320 ps (vt-swap-15, and sign-off alike). Their drivers take
# a faster flavour here, under the same hold floor, with 5% of each pin's
# limit in hand. The pins come from the timer's list of slew checks, worst
# first, which covers pins with a library limit.
set slew_share 0.95
set slew_count 2000
proc slew_pins {file share count} {
  report_check_types -max_slew -max_count $count > $file
  set channel [open $file]
  set rows 0
  set pins {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} continue
    incr rows
    if {$slew > $share * $limit} {
      lappend pins $pin
    }
  }
  close $channel
  file delete $file
  if {$rows && [llength $pins] == $rows} {
    utl::error FLW 103 "all $rows listed pins are over [expr {100 * $share}]% of their slew limit; the list may be cut short"
  }
  return [lsort -unique $pins]
}
set slew_report ${base}_slew.rpt
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach name [slew_pins $slew_report $slew_share $slew_count] {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set swapped 0
  dict for {name pin} $drivers {
    set dbinst [sta::sta_to_db_inst [$pin instance]]
    if {$dbinst eq "NULL" || [dict exists $clock_cells [$dbinst getName]]} continue
    if {[$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock]} continue
    if {[string match TIE* [[$dbinst getMaster] getName]]} continue
    set old [$dbinst getMaster]
    set new [faster [$old getName]]
    if {$new eq ""} continue
    $dbinst swapMaster $new
    set hold INF
    foreach cell_pin [get_pins -of_objects [$pin instance]] {
      set slack [get_property $cell_pin slack_min]
      if {$slack ne "" && $slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$hold ne "INF" && $hold < $hold_floor} {
      $dbinst swapMaster $old
      continue
    }
    incr swapped
  }
  utl::info FLW 101 "slew round $round: [dict size $drivers] drivers of pins over [expr {100 * $slew_share}]% of their limit, $swapped to a faster flavour"
  incr slew_swaps $swapped
  if {!$swapped} break
}
utl::info FLW 102 "slew swaps: $slew_swaps, [llength [slew_pins $slew_report $slew_share $slew_count]] pins over [expr {100 * $slew_share}]% of their limit left"

check_placement -verbose
write_db $::env(STAGE_OUTPUT)

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes {ss} -group_path_count 5 -format end
report_checks -path_delay min -scenes {ff ss} -group_path_count 5 -format end
report_shift_hold "routed, shift mode, after the swaps"
report_check_types -max_slew -max_capacitance -violators
file delete ${base}.spef
