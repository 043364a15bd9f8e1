# Slew and hold repair on a routed level, against parasitics extracted
# from its wires
#
# Hold and slew are repaired on estimated wires before the detailed route,
# and the extracted wires read them worse. On the fourth pass the top's
# functional hold into the partitions read 27 to 45 ps worse than the
# global router's estimate (lane-hold-probe-3, top-signoff-5), with slew
# over the limit at 244 pins at SS; on lane-route-14 the partition's shift
# hold read -2.3 ps at scan_in[2] and -2.0 ps at phy_tx_data[53]
# (lane-signoff-14). This stage extracts the routed level, repairs slew and
# capacitance, then setup at SS and hold at FF in both modes, with the
# top's partition clock pins given the derates that their fast model leaves
# out, and routes the change: new and resized cells only, with the wires of
# every net whose pins changed or moved taken off and routed again.
source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
set base [file rootname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]
read_corners $repair_modes
source $kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_dont_use $dont_use

# the clock nets' non-default rule
# The tree routes its upper clock nets under a non-default rule. In the
# route of the change on top-route-8 the router took up 231 clock nets that
# the repair had not touched, 213 of them under the rule, and ended with 913
# markers, nearly all spacing between those nets and the supply rails on M1
# and M2, that 60 more passes did not clear. Their wires are kept and the
# rule is taken off, so that the router holds them to the default rule like
# any other routed net. This comes before the
# placement estimates, since a net changed after them leaves the estimator
# inconsistent (EST-0104).
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 76 "$ruled clock nets leave their non-default rule for the route of the change"
remove_fillers

# parasitics of the routed wires, as the final stage extracts them, read
# into every scene (port_references.tcl)
# Extraction rewrites every wire it reads and drops the router's patches,
# which the detailed route would then have to mend on every net (on the
# partition, 27,732 of 40,256 untouched nets lost theirs). It runs in a
# session of its own on the same database, and this one only reads its SPEF.
proc extract {database spef} {
  set script [file rootname $spef].tcl
  set file [open $script w]
  puts $file "source \$::env(PROJECT_DIR)/flow/scripts/common.tcl
read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$kit/rcx_patterns.rules
write_spef $spef
file delete \[\[ord::get_db_block\] getName\].totCap"
  close $file
  file delete $spef
  exec openroad -no_init -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    $script >& [file rootname $spef].log
  if {![file exists $spef]} {
    utl::error FLW 60 "extraction of $database wrote no $spef"
  }
  file delete $script
}
extract $::env(STAGE_INPUT) ${base}_routed.spef
# Placement estimates first, so that a net that the repair adds or changes
# has a wire of its own: with the extraction alone the repair sized its new
# nets on wire load models (EST-0027), and on top-route-8 its slew buffers
# came out at 320 to 370 ps of slew and setup at -61.1 ps once routed. The
# extraction then replaces the estimate on every net that it holds.
estimate_parasitics -placement
source $project/flow/scripts/port_references.tcl
scene_parasitics ${base}_routed.spef

# The constraints come after the parasitics, as in sign-off, since the port
# budgets count from the register nearest the mean clock arrival, chosen as
# the SDC is read. Read before the wires, on top-route-8's routed top, the
# shift mode's reference stood 38 ps early at FF (506.8 against 544.6 ps),
# and the PHY inputs' hold read -55.9 ps where sign-off's order gives
# -18.2 ps.
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc
free_scan_controls
read_repair_modes

# a level's partition clock pins: hold uncertainty of the SDC's clocks
# plus the derates that the partition's fast model leaves out (its
# partition_hold.tcl); the wires are extracted here, so nothing is added
# for the estimate
if {[file exists $project/flow/$level/partition_hold.tcl]} {
  source $project/flow/$level/partition_hold.tcl
  partition_hold_uncertainty 0
}
# the port budgets' references as sign-off takes them, one corner a session
# (port_references.tcl)
port_reference_uncertainty 0

report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -scenes {ff ss} -group_path_count 5 -format end
report_shift_hold "routed, shift mode, before the repair"
report_check_types -max_slew -max_capacitance -violators

# pins and places of every signal net, to find what the repair touches
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getOrigin] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# repair
# Only new and resized cells move: every other placed standard cell is
# locked around the detailed placement, and placed again after it. The
# fillers went before the estimates.
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set cells_before [llength [$block getInsts]]

# Unchanged cells are locked around each detailed placement, so that only
# new and resized cells move.
proc lock_unchanged_cells {} {
  global masters
  set block [ord::get_db_block]
  set ::locked_cells {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
  return [llength $::locked_cells]
}

proc free_unchanged_cells {} {
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
}
global_route -start_incremental

# a level's clock adjustments on the extracted wires (its routed_clocks.tcl),
# ahead of the repairs, which then see the clocks as they end; the port
# budgets' references are weighed again on the new arrivals
proc eco_wires {spef} {
  global_connect
  estimate_parasitics -placement
  scene_parasitics $spef
}
if {[file exists $project/flow/$level/routed_clocks.tcl]} {
  source $project/flow/$level/routed_clocks.tcl
  routed_clock_adjustments [list eco_wires ${base}_routed.spef]
  port_reference_uncertainty 0
}

# flag registers' clock
# Sign-off holds the registers that drive one output bus within 5% of the
# period (47.05 ps) of their mean clock arrival. On top-signoff-12 the
# register of fec_degraded[1] stood 56.5 ps before the mean of the eight at
# SS, the only one over. A register more than 25 ps before its bus's mean
# takes a clock buffer of its own on its clock pin, for at most two rounds;
# the repairs below then see its paths.
proc bus_registers {bus} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string first "${bus}\[" [$bterm getName]] != 0} continue
    set net [$bterm getNet]
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend found "[$inst getName]/CLK"
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $found
}

proc clock_arrival_ss {name clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  expr {[dict get $arrivals $clock ss] * 1e12}
}

proc balance_bus_registers {bus clock early} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set pins [bus_registers $bus]
  if {[llength $pins] < 2} {
    utl::warn FLW 97 "$bus: [llength $pins] registers found behind its ports, none balanced"
    return
  }
  for {set round 0} {$round < 2} {incr round} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
      dict set arrivals $pin [clock_arrival_ss $pin $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [llength $pins]}]
    set lows {}
    dict for {pin arrival} $arrivals {
      if {$arrival < $mean - $early} {
        lappend lows $pin
      }
    }
    utl::info FLW 98 [format "%s, round %d: %d registers, clock %.1f to %.1f ps at SS, mean %.1f; %d more than %.0f ps early" \
      $bus $round [llength $pins] [tcl::mathfunc::min {*}[dict values $arrivals]] \
      [tcl::mathfunc::max {*}[dict values $arrivals]] $mean [llength $lows] $early]
    if {![llength $lows]} break
    foreach pin $lows {
      set name [string map {\\ {} / _ [ _ ] _ $ _} [file dirname $pin]]
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pin] \
        -buffer_name ${name}_clock_delay_$round -net_name ${name}_clock_delay_net_$round]
      set inst [$block findInst ${name}_clock_delay_$round]
      if {$inst ne "NULL"} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
      }
    }
  }
}

# a level's buses to balance (balanced_buses: bus, clock, ps early)
if {[info exists balanced_buses]} {
  foreach {bus clock early} $balanced_buses {
    if {[catch {balance_bus_registers $bus $clock $early} message]} {
      utl::warn FLW 99 "the $bus registers' clock was not balanced: $message"
    }
  }
}

# A level may keep a slew margin here (eco_repair_design_arguments).
if {![info exists eco_repair_design_arguments]} {
  set eco_repair_design_arguments {}
}
repair_design {*}$eco_repair_design_arguments
# Setup as well: the routed and extracted top-route-8 read -95.0 ps on the
# crossbar's stage registers, +3.0 ps at global route, and its slew
# repair alone does not recover that.
# The margin is small, since sign-off reads the same extracted wires.
# No buffer is taken out of a routed net: with the global router's
# incremental state open, the first such move stopped the stage with
# GRT-0703 (no segment of the routing reaches the pin).
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
set hold_mend_cell HB4xp67_ASAP7_75t_R
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
# The hold repair's buffers come after the slew repair above. On
# top-signoff-12 one of them (hold26744) drove a crossbar word select's
# input at 0.404 ns of slew at SS against 0.32 ns, the worst of the eight
# pins over the limit, so the slew repair runs again on what it added.
# The timing repairs leave the wires estimated from the incremental global
# route, and repair_design then builds every net from its global route: on
# lane-eco-14 it stopped with RSZ-0074 on an untouched net routed to one of
# its two pins. The new cells are placed legally, and the wires taken again
# from placement and from the extraction, as for the first slew repair.
lock_unchanged_cells
detailed_placement
free_unchanged_cells
estimate_parasitics -placement
scene_parasitics ${base}_routed.spef
repair_design {*}$eco_repair_design_arguments

# What the hold repair leaves (RSZ-0064) gets a delay cell before the
# endpoint, where setup has room for it. On top-route-8 the repair left the
# PHY inputs of the receive capture registers in shift mode at -17.7 ps
# (TNS -352 ps), with about 100 ps of functional setup to spare.
proc mend_hold {cell margin setup_room rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The endpoints' names are taken before any other query, which frees
    # the paths of the last one. The margin is in the SDC's unit (ps) and a
    # path's slack in seconds.
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set name [get_full_name [$path pin]]
      if {[get_ports -quiet $name] eq ""} {
        lappend ends $name
      }
    }
    set pins {}
    set crowded 0
    foreach name [lsort -unique $ends] {
      set setup [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]
      if {[llength $setup] && [[lindex $setup 0] slack] < $setup_room * 1e-12} {
        incr crowded
        continue
      }
      lappend pins $name
    }
    utl::info FLW 75 "hold left after the repair, round $round: a $cell before [llength $pins] pins, $crowded left for lack of setup room"
    if {![llength $pins]} break
    foreach name $pins {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name hold_mend_$added -net_name hold_mend_net_$added
      incr added
    }
  }
  return $added
}
mend_hold $hold_mend_cell $hold_margin 60 2
set_dont_use $dont_use
set locked [lock_unchanged_cells]
detailed_placement
free_unchanged_cells
set added [expr {[llength [$block getInsts]] - $cells_before}]
set resized [expr {[dict size $masters] - $locked}]

# nets whose pins changed or moved lose their wires
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 64 "repair on extracted parasitics: $added cells added, $resized resized, $touched nets to route again"
global_route -end_incremental -allow_congestion

# routing of the change
# With nothing touched the router is not run: its first pass walks the whole
# die even when no net lacks wires.
# The router can stop with DRT-1231 on a pin of a cell that the repair did
# not touch, when a new cell beside it leaves its old wires no way in
# (top-route-8: the SE pin of a crossbar stage register, in the third pass).
# The wires of that cell's nets are then taken off too and the route runs
# again, at most three times. The router prints the pin to this stage's log
# only, so the log is read for it.
proc access_failures {log seen} {
  set found {}
  if {![file readable $log]} {
    return $found
  }
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  foreach line [lrange $lines $seen end] {
    if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst pin]} {
      lappend found $inst
    }
  }
  return [list [llength $lines] [lsort -unique $found]]
}
if {$touched > 0} {
  set log [file rootname $::env(STAGE_OUTPUT)].log
  lassign [access_failures $log 0] seen
  for {set try 0} {1} {incr try} {
    if {![catch {detailed_route -output_drc ${base}_drc.rpt -output_maze ${base}_maze.log \
      -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1} message]} {
      break
    }
    lassign [access_failures $log $seen] seen failed
    if {$try >= 3 || ![llength $failed]} {
      utl::error FLW 72 "detailed route of the change failed: $message"
    }
    set freed 0
    foreach name $failed {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 73 "no cell $name, named by DRT-1231"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr freed
        }
      }
    }
    utl::info FLW 74 "DRT-1231 on [llength $failed] untouched cells: wires of $freed nets taken off, routing again"
  }
} else {
  utl::info FLW 71 "repair on extracted parasitics changed no net, so nothing is routed again"
}
check_antennas

# filler
filler_placement [lmap flavour {L R SL} {expr {"FILLER*_ASAP7_75t_$flavour"}}]
check_placement -verbose
global_connect
check_supplies

write_db $::env(STAGE_OUTPUT)

# timing after the change, on its own extraction of the written database
extract $::env(STAGE_OUTPUT) ${base}_repaired.spef
scene_parasitics ${base}_repaired.spef
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -scenes {ff ss} -group_path_count 5 -format end
report_shift_hold "routed, shift mode, after the repair"
report_check_types -max_slew -max_capacitance -violators
file delete ${base}_routed.spef ${base}_repaired.spef
