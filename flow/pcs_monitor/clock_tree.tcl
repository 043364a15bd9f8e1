# clock wire estimate
# The stage estimates clock wires on the upper clock layer, M7. The second
# pass's global router, free to use M4 to M7, put about 11,100 um of the
# top's clock wire on M4, 5,000 on M5, 2,900 on M6 and 68 on M7, so the
# trees read 120 ps later at global route (core_clk 719 ps mean) than at the
# tree (600 ps), which balanced and padded them. M4 and M5 share one width
# and resistance, so the tree and its balance here take M5's.
set_wire_rc -clock -layer M5

# hold repair cells
# The platform bars every *xp* cell, and with it the delay cells HB1xp67 to
# HB4xp67, so hold repair strings BUFx2 cells of about 12 ps each at FF. The
# top's hold misses are long ones (50 to 90 ps at FF in shift mode at the
# receive capture and crossbar registers, where 5% derates act on 500 ps
# and more of clock path that the launch and capture do not share), and the
# third pass's 11,299 hold buffers took 10.8% of its cell area. The delay
# cells give more delay for their area; only their L and R flavours are
# freed, so that the SLVT share does not grow.
unset_dont_use [get_lib_cells $hold_cells]

# SRAM clock pins
# On the tree builder's macro tree with the clock gates, the SRAMs took the
# registers' tree about 180 ps later. They come off the tree here and go back
# on it after, each through a buffer of its own.
proc before_clock_tree {} {
  global sram_clock_pins
  set sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# clock arrival at SS, in ps, after bringing the timer up to date (update
# 0 reads the arrival as it stands, for a loop over pins with no change
# between them)
proc pin_arrival {pin clock {update 1}} {
  if {$update} {
    sta::worst_slack_cmd max
  }
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict get $arrivals $clock ss] * 1e12}
}

proc register_mean {clock {skip {}}} {
  set skip [string map {\\ {}} $skip]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[string map {\\ {}} [get_full_name $pin]] in $skip} continue
    lappend times [dict get $corners ss]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}
}

# register clock pins behind a clock driver, through the tree's buffers
proc clock_sinks {driver} {
  set found {}
  foreach load [[$driver getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend found [$inst getName]/CLK
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[clock_sinks [$inst findITerm Y]]
    }
  }
  return $found
}

# The timer is brought up to date once for all the pins: with an update at
# each pin, the 48 means of the clock-tree stage took 1,144 s of its 2,100
# (cts-profile-12).
proc pins_mean {pins clock} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $clock 0]}]
  }
  expr {$total / [llength $pins]}
}

# the crossbar's registers of one lane, behind its own clock mux
proc crossbar_mux {lane} {
  format {crossbar_lane\[%d\].u_clock_mux/u_mux} $lane
}

proc crossbar_registers {lane} {
  clock_sinks [iterm [crossbar_mux $lane]/Y]
}

proc all_crossbar_registers {} {
  set pins {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend pins {*}[crossbar_registers $lane]
  }
  return $pins
}

# the partition's own insertion delay from its slow timing model, in ps: its
# latest register (max), or the middle of its registers' range (middle),
# halfway between its earliest and latest. The top balances its registers to
# the middle, where the partition's port budgets take the outside's clock,
# at its registers' mean arrival; balanced to the latest, the top's boundary
# registers stood about 45 ps late of the partition's (budgets-final-10).
proc partition_insertion {pin {which max}} {
  global lane_views
  set file [open $lane_views/pcs_lane_ss.lib]
  set model [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $model]
  set delays {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"}]
    if {$start < 0 || ![regexp -start $start $pattern $model -> delay]} {
      utl::error FLW 41 "no $type clock tree arc on $pin in the partition's slow model"
    }
    dict set delays $type $delay
  }
  if {[dict get $delays min] > [dict get $delays max]} {
    utl::error FLW 95 "$pin: the partition's earliest register ([dict get $delays min]) after its latest ([dict get $delays max])"
  }
  if {$which eq "max"} {
    return [dict get $delays max]
  }
  expr {([dict get $delays min] + [dict get $delays max]) / 2.0}
}

# One more buffer in front of the loads, which share one net. The buffer
# stands at their centre, or at the port for a port's own loads.
proc add_clock_stage {loads name} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  # a stage given back frees its name, and the count of cells can fall on it again
  set index [llength [$block getInsts]]
  while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_${index}_out] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] ${name}_$index]
  set output [odb::dbNet_create $block ${name}_${index}_out]
  $output setSigType CLOCK
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    $load disconnect
    $load connect $output
  }
  if {[$net getBTermCount]} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# The stage that a buffer makes, taken out again: its loads go back on its
# input's net.
proc remove_clock_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] eq $buffer} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc measure_delays {} {
  global delay_chains
  global_connect
  estimate_parasitics -placement
  dict for {name chain} $delay_chains {
    dict set delay_chains $name now [{*}[dict get $chain measure]]
  }
}

# Delay chains in front of the loads of each chain, which share one net, until
# its measure (a command that gives a time in ps) comes within half a stage of
# its target. Stages are counted from the delay per stage seen after a
# chain's first round. The first stage at a port is worth less than the
# rest, or even negative, since it also takes the port's long net off the
# driver.
proc add_delay_chains {} {
  global delay_chains clock_delay_step clock_delay_least
  measure_delays
  dict for {name chain} $delay_chains {
    dict set delay_chains $name stages 0
    dict set delay_chains $name step $clock_delay_step
  }
  for {set round 0} {$round < 5} {incr round} {
    set added 0
    dict for {name chain} $delay_chains {
      dict with chain {
        set count [expr {int(floor(($target - $now) / $step + 0.5))}]
        if {$target - $now < $clock_delay_least} {
          set count 0
        }
        if {$stages + $count > 40} {
          utl::error FLW 42 "$name: more than 40 stages to reach $target ps"
        }
      }
      for {set i 0} {$i < $count} {incr i} {
        dict set delay_chains $name buffer [add_clock_stage [dict get $chain loads] $name]
      }
      dict set delay_chains $name last $count
      dict set delay_chains $name before [dict get $chain now]
      dict set delay_chains $name stages [expr {[dict get $chain stages] + $count}]
      incr added $count
    }
    if {!$added} break
    measure_delays
    dict for {name chain} $delay_chains {
      dict with chain {
        if {$last >= 1 && $stages > $last && ($now - $before) / $last > $clock_delay_least / 2} {
          set step [expr {($now - $before) / $last}]
        }
      }
      dict set delay_chains $name step $step
    }
  }
  # A chain that ends more than half a stage past its target gives back its
  # last stage where that comes nearer: on the twelfth pass's tree the
  # chains of lanes 1 and 4's receive capture registers ended with an eighth
  # stage, 28 ps past the partitions' middle, and their flat rx_clk skew at
  # 84 and 87 ps against 60 for the other lanes (budgets-final-12).
  set taken {}
  dict for {name chain} $delay_chains {
    if {![dict exists $chain buffer]} continue
    set over [expr {[dict get $chain now] - [dict get $chain target]}]
    if {[dict get $chain stages] > 0 && $over > [dict get $chain step] / 2} {
      remove_clock_stage [dict get $chain buffer]
      lappend taken $name [dict get $chain now]
    }
  }
  if {[llength $taken]} {
    measure_delays
    foreach {name with} $taken {
      dict with delay_chains $name {
        if {abs($now - $target) < abs($with - $target)} {
          incr stages -1
          utl::info FLW 96 [format "%s: last stage given back, %.0f ps for a target of %.0f (%.0f ps with it)" $name $now $target $with]
        } else {
          add_clock_stage $loads $name
          utl::info FLW 96 [format "%s: last stage kept, %.0f ps for a target of %.0f (%.0f ps without it)" $name $with $target $now]
        }
      }
    }
    measure_delays
  }
  dict for {name chain} $delay_chains {
    dict with chain {
      utl::info FLW 43 [format "%s: %d stages of about %.0f ps, %.0f ps for a target of %.0f" $name $stages $step $now $target]
    }
  }
  set delay_chains {}
}

proc delay_chain {name loads measure target} {
  global delay_chains
  dict set delay_chains $name [dict create loads $loads measure $measure target $target]
}

# core_clk trunk
# The tree builder drives the eight partition pins and the clock mux through
# an H-tree over the whole lower leg, with segments of up to 150 um, which
# took the partition pins to about 700 ps at SS. Its buffers on that net are
# replaced by a trunk up the channel between lanes 3 and 4 from the port and
# a binary tree along the north strip, so that every partition pin sees the
# same stages and wire lengths, and the clock mux gets a tap at the root.
# Each lane's crossbar clock mux takes its tap too, so that the crossbar's
# registers of that lane share the partition's clock path up to that buffer.
proc new_clock_buffer {name x y input} {
  global trunk_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
  $buffer setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

proc tree_buffers {net sinks} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || $load in $sinks} continue
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 47 "[$inst getName] on the core_clk tree is neither a buffer nor a sink"
    }
    lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet] $sinks]
  }
  return $found
}

# A clock mux is an AO22x2, which drove the roots of the top's two core
# clock trees 81 um apart at 150 ps of slew (80 ps in the mux and 61 in the
# first tree buffer, top-route-7). A root buffer beside the mux drives them.
proc drive_mux_output {name} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set mux [$block findInst $name]
  set output [$mux findITerm Y]
  set net [$output getNet]
  set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_drive]
  set driven [odb::dbNet_create $block [$net getName]_driven]
  $driven setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
}

# Each receive clock drives its partition's pin and its receive clock mux
# from one root buffer at its port. The tree builder put two buffers and 50
# um of wire between the port and the partition's pin (about 75 ps there,
# top-route-7), against a 350 ps target that the partition's own tree takes
# 295 ps of.
proc direct_port_clock {port sinks} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  set old [tree_buffers $net $sinks]
  foreach sink $sinks {
    $sink disconnect
  }
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$box yMax] / double($micron) + 2.0}]
  set driven [new_clock_buffer ${port}_root $x $y $net]
  foreach sink $sinks {
    $sink connect $driven
  }
}

proc build_core_trunk {} {
  global trunk_repeat
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set port [[$block findBTerm core_clk] getNet]
  set pins [lmap lane {0 1 2 3 4 5 6 7} {iterm u_lane$lane/core_clk}]
  set crossbar_pins [lmap lane {0 1 2 3 4 5 6 7} {iterm [crossbar_mux $lane]/A1}]
  set mux [iterm u_core_clock_mux/u_mux/A1]

  # the tree builder's buffers between the port and the sinks
  set sinks [concat $pins $crossbar_pins [list $mux]]
  set old [tree_buffers $port $sinks]
  foreach sink $sinks {
    $sink disconnect
  }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 48 "[llength $old] tree buffers removed between core_clk and the partition pins"

  # stage positions in um
  set xs {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs [expr {double($x) / $micron}]
    set pin_y [expr {double($y) / $micron}]
  }
  set strip_y [expr {$pin_y + 4.0}]
  set box [[lindex [[lindex [$port getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set port_y [expr {[$box yMax] / double($micron)}]

  # up the channel
  # The first buffer stands at the port, so that the port's driver sees no
  # long wire (44 ps to the first buffer 60 um up on top-route-7's tree).
  set net $port
  set y [expr {$port_y + 2.0}]
  set segments [expr {max(1, round(($strip_y - $y) / $trunk_repeat))}]
  set step [expr {($strip_y - $y) / $segments}]
  for {set index 0} {$index < $segments} {incr index} {
    set net [new_clock_buffer core_trunk_$index $port_x $y $net]
    set y [expr {$y + $step}]
  }
  set root_x [expr {([lindex $xs 3] + [lindex $xs 4]) / 2}]
  set root [new_clock_buffer core_trunk_root $root_x $strip_y $net]

  # to the clock mux, along the strip and then across, a repeater every trunk_repeat um
  lassign [$mux getAvgXY] found x y
  set mux_x [expr {double($x) / $micron}]
  set mux_y [expr {double($y) / $micron}]
  set net $root
  set x $root_x
  set y [expr {$strip_y + 2.0}]
  set index 0
  while {abs($x - $mux_x) + abs($y - $mux_y) > $trunk_repeat} {
    set step $trunk_repeat
    if {abs($x - $mux_x) > 0} {
      set move [expr {min($step, abs($x - $mux_x))}]
      set x [expr {$x + ($mux_x < $x ? -$move : $move)}]
      set step [expr {$step - $move}]
    }
    set y [expr {$y + ($mux_y < $y ? -min($step, abs($y - $mux_y)) : min($step, abs($y - $mux_y)))}]
    set net [new_clock_buffer core_trunk_mux_repeat$index $x $y $net]
    incr index
  }
  set mux_net [new_clock_buffer core_trunk_mux $mux_x $mux_y $net]
  $mux connect $mux_net
  drive_mux_output u_core_clock_mux/u_mux

  # north strip: halves, pairs, taps
  foreach half {0 1} {
    set members [lrange $xs [expr {4 * $half}] [expr {4 * $half + 3}]]
    set half_x [expr {([lindex $members 1] + [lindex $members 2]) / 2}]
    set net [new_clock_buffer core_trunk_half${half}_repeat [expr {($root_x + $half_x) / 2}] $strip_y $root]
    set half_net [new_clock_buffer core_trunk_half$half $half_x $strip_y $net]
    foreach pair {0 1} {
      set first [expr {4 * $half + 2 * $pair}]
      set pair_x [expr {([lindex $xs $first] + [lindex $xs $first+1]) / 2}]
      set pair_net [new_clock_buffer core_trunk_pair$first $pair_x $strip_y $half_net]
      foreach lane [list $first [expr {$first + 1}]] {
        set tap [new_clock_buffer core_trunk_tap$lane [lindex $xs $lane] $strip_y $pair_net]
        [lindex $pins $lane] connect $tap
        [lindex $crossbar_pins $lane] connect $tap
      }
    }
  }
  global_connect
  estimate_parasitics -placement
}

# partition pins and the top's own registers
# Each clock reaches the partition's registers through its pin and the
# partition's own tree, and the top's registers through the clock mux and the
# top's tree. The shorter side is delayed to the longer, and the clock port's
# own chain then brings both to the insertion target.
proc iterm {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  $inst findITerm [file tail $name]
}

proc lane_arrival {pin clock internal} {
  expr {[pin_arrival $pin $clock] + $internal}
}

# A partition is delayed at lane_loads, the pins that carry its clock, and
# the top at its clock mux; skip names the top's registers that are
# balanced on their own; which says where in the partition's register range
# the top balances (partition_insertion).
proc balance_clock {clock lane_pins lane_pin mux_pin {lane_loads {}} {skip {}} {which middle}} {
  if {![llength $lane_loads]} {
    set lane_loads $lane_pins
  }
  set internal [partition_insertion $lane_pin $which]
  set lane 0
  foreach pin $lane_pins {
    set lane [expr {max($lane, [lane_arrival $pin $clock $internal])}]
  }
  set top [register_mean $clock $skip]
  utl::info FLW 44 [format "%s: partition registers at %.0f ps (%.0f inside, %s), top registers at %.0f ps" $clock $lane $internal \
    [dict get {max "the latest" middle "the middle of their range"} $which] $top]
  if {$lane < $top} {
    foreach pin $lane_pins load $lane_loads {
      delay_chain clock_delay_[regsub -all {\W+} $pin _] [list [iterm $load]] \
        [list lane_arrival $pin $clock $internal] $top
    }
  } else {
    delay_chain clock_delay_[regsub -all {\W+} $mux_pin _] [list [iterm $mux_pin]] \
      [list register_mean $clock $skip] $lane
  }
}

# Each lane's crossbar registers are delayed at their mux input (clock mux
# pin mux_input) until they arrive with the partition's registers.
proc balance_crossbar {clock mux_input lane_pin {which middle}} {
  set internal [partition_insertion $lane_pin $which]
  for {set lane 0} {$lane < 8} {incr lane} {
    set pin u_lane$lane/$lane_pin
    set registers [crossbar_registers $lane]
    delay_chain clock_delay_crossbar_${lane}_$mux_input [list [iterm [crossbar_mux $lane]/$mux_input]] \
      [list pins_mean $registers $clock] [lane_arrival $pin $clock $internal]
  }
}

proc delay_port {clock port target} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  delay_chain clock_delay_$port [$net getITerms] [list register_mean $clock] $target
}

# SRAM clock pins
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net of the ungated core clock tree, among those within reach, whose
# arrival is nearest the registers' mean less the scheduled offset less the
# buffer's stage. The stage is taken at first as one delay step and then as
# measured, for a second choice. A net is within reach where any of its
# pins is, the driver or a sink, and is taken at that pin's arrival, since
# a net can be tapped anywhere along its route. Searched by driver alone,
# the taps found no net early enough near SRAMs 0, 1, 2 and 7 and stood 74
# to 140 ps late (top-cts-11); the tree's upper nets run from drivers that
# may stand farther off to sinks that may lie near those SRAMs.
proc clock_candidates {} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^(clknet_\w+_)?core_clock(_regs)?$} [$net getName]]} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # the driver and the tree's buffers that the net drives; its registers
    # are the tree's leaves, later than any target
    foreach pin [$net getITerms] {
      if {![string match BUF* [[[$pin getInst] getMaster] getName]]} continue
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      if {![dict exists $arrivals core_clk ss]} continue
      lassign [$pin getAvgXY] found x y
      lappend candidates [list $net $x $y [expr {[dict get $arrivals core_clk ss] * 1e12}]]
    }
  }
  return $candidates
}

proc nearest_candidate {candidates px py reach wanted} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach candidate $candidates {
    lassign $candidate tree x y arrival
    if {abs($x - $px) + abs($y - $py) > $reach * $micron} continue
    set error [expr {abs($arrival - $wanted)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $tree $error $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 45 "no net of the core clock tree within $reach um of an SRAM clock pin"
  }
  return $best
}

proc sram_target {pin mean offsets} {
  if {![regexp {\[([0-7])\\?\]} [[$pin getInst] getName] -> lane]} {
    utl::error FLW 69 "no lane number in SRAM [[$pin getInst] getName]"
  }
  expr {$mean - [lindex $offsets $lane]}
}

proc connect_sram_clocks {offsets reach} {
  global sram_clock_pins clock_delay_buffer clock_delay_step
  set block [ord::get_db_block]
  set mean [register_mean core_clk]
  set candidates [clock_candidates]
  set buffers {}
  set chosen {}
  foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found px py
    set target [sram_target $pin $mean $offsets]
    set best [nearest_candidate $candidates $px $py $reach [expr {$target - $clock_delay_step}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] sram_clock_[llength $buffers]]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_clock_[llength $buffers]_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $output
    $pin connect $output
    lappend buffers [list $pin $buffer $px $py [lindex $best 2]]
  }
  estimate_parasitics -placement
  foreach entry $buffers {
    lassign $entry pin buffer px py source
    set name [[$pin getInst] getName]
    set target [sram_target $pin $mean $offsets]
    set stage [expr {[pin_arrival $name/clk core_clk] - $source}]
    set best [nearest_candidate $candidates $px $py $reach [expr {$target - $stage}]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $best 0]
    lappend chosen [list $name $stage [[lindex $best 0] getName] [expr {[lindex $best 2] + $stage}] $target]
  }
  estimate_parasitics -placement
  # The choice is made on each net's arrival before the taps load it; the
  # arrival measured once every tap hangs on the tree is reported beside it.
  # On top-cts-12 SRAMs 1 to 5 read 63 to 106 ps later at the end of the
  # stage than the choice expected (core-clock-probe-12).
  sta::worst_slack_cmd max
  foreach entry $chosen {
    lassign $entry name stage net expected target
    utl::info FLW 46 [format "%s through its own buffer (%.0f ps) on %s, %.0f ps expected and %.0f ps measured for a target of %.0f" \
      $name $stage $net $expected [pin_arrival $name/clk core_clk 0] $target]
  }
}

# scan_clk tree
# scan_clk comes in on the west edge and clocks every register in shift
# mode, through the core and register clock muxes, each lane's receive and
# crossbar clock muxes, and the partitions' own scan_clk pins on their north
# edges. Unbuffered, its 840 um net had 4 to 10 ns of slew. It gets a trunk
# east along the south strip to the channel between lanes 3 and 4, up the
# channel, and a binary tree along the north strip to the partition pins,
# with a tap for the core and register muxes at its root. A lane's receive
# and crossbar muxes hang on the tap of its partition's pin, so that the
# registers either side of the partition's ports share their clock path up
# to that buffer in shift mode too.
# The strip tree starts from a centre buffer midway between the partition
# pins of lanes 3 and 4, so that both halves have the same stages and wire
# lengths. Fed straight from the channel, 47 um east of that point, the west
# half's repeater stood 162 um from its driver against 68 um for the east
# half's, and lanes 0 to 3 took scan_clk up to 80 ps later at FF
# (scan-trunk-probe-15).
proc strip_tree {prefix root y sinks} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  set xs [lmap sink $sinks {lassign [$sink getAvgXY] found x sy; expr {double($x) / $micron}}]
  set root_x [expr {([lindex $xs 3] + [lindex $xs 4]) / 2}]
  set centre [new_clock_buffer ${prefix}_centre $root_x $y $root]
  foreach half {0 1} {
    set members [lrange $xs [expr {4 * $half}] [expr {4 * $half + 3}]]
    set half_x [expr {([lindex $members 1] + [lindex $members 2]) / 2}]
    set net [new_clock_buffer ${prefix}_half${half}_repeat [expr {($root_x + $half_x) / 2}] $y $centre]
    set half_net [new_clock_buffer ${prefix}_half$half $half_x $y $net]
    foreach pair {0 1} {
      set first [expr {4 * $half + 2 * $pair}]
      set pair_x [expr {([lindex $xs $first] + [lindex $xs $first+1]) / 2}]
      set pair_net [new_clock_buffer ${prefix}_pair$first $pair_x $y $half_net]
      foreach index [list $first [expr {$first + 1}]] {
        set tap [new_clock_buffer ${prefix}_tap$index [lindex $xs $index] $y $pair_net]
        [lindex $sinks $index] connect $tap
        dict set taps $index $tap
      }
    }
  }
  lmap index [lsort -integer [dict keys $taps]] {dict get $taps $index}
}

proc build_scan_trunk {} {
  global trunk_repeat
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set port [[$block findBTerm scan_clk] getNet]
  set lane_pins [lmap lane {0 1 2 3 4 5 6 7} {iterm u_lane$lane/scan_clk}]
  set rx_pins [lmap lane {0 1 2 3 4 5 6 7} {iterm [format {receive\[%d\].u_rx_clock_mux/u_mux/B1} $lane]}]
  set crossbar_pins [lmap lane {0 1 2 3 4 5 6 7} {iterm [crossbar_mux $lane]/B1}]
  set mux_pins [list [iterm u_core_clock_mux/u_mux/B1] [iterm u_reg_clock_mux/u_mux/B1]]
  set sinks [concat $lane_pins $rx_pins $crossbar_pins $mux_pins]
  set loads [$port getITerms]
  if {[llength $loads] != [llength $sinks] || [llength [lmap load $loads {expr {$load in $sinks ? [continue] : $load}}]]} {
    utl::error FLW 49 "scan_clk drives [llength $loads] pins, not the [llength $sinks] partition pins and clock muxes"
  }
  foreach sink $sinks {
    $sink disconnect
  }

  # positions in um
  set box [[lindex [[lindex [$port getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {[$box xMax] / double($micron)}]
  set south_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set west [[$block findInst u_lane3] getBBox]
  set east [[$block findInst u_lane4] getBBox]
  set channel_x [expr {([$west xMax] + [$east xMin]) / 2.0 / $micron}]
  lassign [[lindex $lane_pins 0] getAvgXY] found x y
  set north_y [expr {double($y) / $micron + 6.0}]

  # east along the south strip
  set net $port
  set x [expr {$port_x + $trunk_repeat}]
  set index 0
  while {$x < $channel_x} {
    set net [new_clock_buffer scan_trunk_$index $x $south_y $net]
    set x [expr {$x + $trunk_repeat}]
    incr index
  }
  set root [new_clock_buffer scan_trunk_root $channel_x $south_y $net]

  # up the channel and along the north strip
  set net $root
  set y [expr {$south_y + $trunk_repeat}]
  while {$y < $north_y} {
    set net [new_clock_buffer scan_trunk_$index $channel_x $y $net]
    set y [expr {$y + $trunk_repeat}]
    incr index
  }
  set north [new_clock_buffer scan_trunk_north $channel_x $north_y $net]
  set muxes [new_clock_buffer scan_trunk_muxes $channel_x [expr {$north_y + 2.0}] $north]
  foreach pin $mux_pins {
    $pin connect $muxes
  }

  # a buffer of its own for each mux
  # A lane's receive and crossbar muxes stand 110 to 210 um from its tap.
  # On that tap's net they took lane 0's tap net to 330 um against 160 to
  # 240 um for the others, and its partition pin later than the rest.
  set lane 0
  foreach tap [strip_tree scan_trunk_lane $north $north_y $lane_pins] rx $rx_pins crossbar $crossbar_pins {
    lassign [[lindex $lane_pins $lane] getAvgXY] found pin_x pin_y
    set tap_x [expr {double($pin_x) / $micron}]
    $rx connect [new_clock_buffer scan_trunk_lane_rx$lane $tap_x [expr {$north_y + 2.0}] $tap]
    $crossbar connect [new_clock_buffer scan_trunk_lane_crossbar$lane $tap_x [expr {$north_y + 4.0}] $tap]
    incr lane
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 50 "scan_clk tree: [expr {$index + 36}] buffers to [llength $sinks] pins"
}

# scan_clk balance
# In shift mode scan_clk reaches the partitions' registers through their
# scan_clk pins and their own trees (the slow model's clock tree path), and
# the top's registers through the clock muxes and the top's trees. Each
# lane's receive and crossbar registers are delayed at their muxes' scan_clk
# inputs until they arrive with that lane's partition, and the core and
# register muxes' other registers until they arrive with the latest
# partition. The functional constraints hold scan_clk at 0, so a probe clock
# on the port measures the tree while test_mode is free.
proc scan_domain_mean {clock {skip {}}} {
  set skip [string map {\\ {}} $skip]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set probe [dict get $all scan_probe]
  set times {}
  foreach pin [dict keys [dict get $all $clock]] {
    if {[string map {\\ {}} [get_full_name $pin]] in $skip} continue
    if {[dict exists $probe $pin ss]} {
      lappend times [dict get $probe $pin ss]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}
}

proc balance_scan_clock {} {
  unset_case_analysis [get_ports scan_clk]
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set internal [partition_insertion scan_clk]
  set latest 0
  for {set lane 0} {$lane < 8} {incr lane} {
    set arrival [lane_arrival u_lane$lane/scan_clk scan_probe $internal]
    set latest [expr {max($latest, $arrival)}]
    set rx_mux [format {receive\[%d\].u_rx_clock_mux/u_mux} $lane]
    foreach mux [list $rx_mux [crossbar_mux $lane]] {
      delay_chain clock_delay_scan_[regsub -all {\W+} $mux _] [list [iterm $mux/B1]] \
        [list pins_mean [clock_sinks [iterm $mux/Y]] scan_probe] $arrival
    }
  }
  set crossbar [all_crossbar_registers]
  foreach {clock pin} {core_clk u_core_clock_mux/u_mux/B1 reg_clk u_reg_clock_mux/u_mux/B1} {
    set top [scan_domain_mean $clock $crossbar]
    utl::info FLW 51 [format "scan_clk: partition registers at %.0f ps at the latest (%.0f inside), top %s registers at %.0f ps" $latest $internal $clock $top]
    delay_chain clock_delay_scan_[regsub -all {\W+} $pin _] [list [iterm $pin]] [list scan_domain_mean $clock $crossbar] $latest
  }
  add_delay_chains
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_clk]
}

# long clock leaves
# The register port's clock reaches registers beside every partition (the
# settings loaders and their acknowledge synchronizers) and the reset
# synchronizer, across 500 um, and the tree builder left
# leaf nets of up to 17 clock pins across 110 to 170 um; repair_design then
# strung SLVT buffers on three of them for wire length. On the fourth pass
# 40 register clock pins there had 140 ps of clock slew at TT, 60 ps allowed
# (top-signoff-5). Each clock net that drives only CLK pins (registers,
# latches and clock gates), with its pins spread over more than long_leaf um
# (half perimeter), has its loads split into groups of at most leaf_group um in x
# and in y, each behind a buffer of its own at its centre.
proc split_long_leaves {long_leaf leaf_group} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getBTermCount]} continue
    set loads {}
    set xs {}
    set ys {}
    set leaf 1
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$pin isOutputSignal]} continue
      if {[[$pin getMTerm] getName] ne "CLK"} {
        set leaf 0
      }
      lappend loads [list $pin $x $y]
    }
    if {!$leaf || ![llength $loads]} continue
    set span [expr {([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] \
      + [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span > $long_leaf} {
      lappend leaves $net $loads
    }
  }
  set limit [expr {$leaf_group * $micron}]
  set added 0
  foreach {net loads} $leaves {
    set groups {}
    set column {}
    foreach load [lsort -integer -index 1 $loads] {
      if {[llength $column] && [lindex $load 1] - [lindex $column 0 1] > $limit} {
        lappend groups $column
        set column {}
      }
      lappend column $load
    }
    lappend groups $column
    foreach column $groups {
      set group {}
      foreach load [lsort -integer -index 2 $column] {
        if {[llength $group] && [lindex $load 2] - [lindex $group 0 2] > $limit} {
          split_leaf_group $net $group $master
          incr added
          set group {}
        }
        lappend group $load
      }
      split_leaf_group $net $group $master
      incr added
    }
  }
  utl::info FLW 65 [format "%d clock leaves longer than %.0f um split behind %d buffers" [expr {[llength $leaves] / 2}] $long_leaf $added]
}

proc split_leaf_group {net group master} {
  set block [ord::get_db_block]
  set name leaf_split_[llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  set sx 0
  set sy 0
  foreach load $group {
    lassign $load pin x y
    $pin disconnect
    $pin connect $output
    incr sx $x
    incr sy $y
  }
  $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

proc after_clock_tree {} {
  global sram_offsets clock_targets delay_chains long_leaf leaf_group
  set delay_chains {}
  build_core_trunk
  for {set lane 0} {$lane < 8} {incr lane} {
    direct_port_clock rx_clk_$lane [list [iterm u_lane$lane/rx_clk] \
      [iterm [format {receive\[%d\].u_rx_clock_mux/u_mux/A1} $lane]]]
  }
  global_connect
  estimate_parasitics -placement
  build_scan_trunk
  balance_scan_clock
  set lane_pins [lmap lane {0 1 2 3 4 5 6 7} {expr {"u_lane$lane/core_clk"}}]
  set taps [lmap lane {0 1 2 3 4 5 6 7} {expr {"core_trunk_tap$lane/A"}}]
  # core_clk balances to the partitions' latest registers: its delay chains
  # stand ahead of each lane's clock tap, which the lane's crossbar
  # registers share, and those of lanes 0 and 7 stand later than the
  # partition's however the chains are set (their crossbar clock mux and
  # tree alone are too slow). Balanced to the middle, every partition's chain
  # took a stage more and those registers 24 ps later still (top-cts-12
  # against top-cts-12b), and global route read setup at -77.3 ps from lane
  # 0's crossbar registers (top-grt-12) against -25.6 ps (top-grt-12b).
  balance_clock core_clk $lane_pins core_clk u_core_clock_mux/u_mux/A1 $taps [all_crossbar_registers] max
  for {set lane 0} {$lane < 8} {incr lane} {
    balance_clock rx_clk_$lane [list u_lane$lane/rx_clk] rx_clk [format {receive\[%d\].u_rx_clock_mux/u_mux/A1} $lane]
  }
  add_delay_chains
  balance_crossbar core_clk A1 core_clk max
  add_delay_chains
  delay_port core_clk core_clk [dict get $clock_targets core_clk]
  for {set lane 0} {$lane < 8} {incr lane} {
    delay_port rx_clk_$lane rx_clk_$lane [dict get $clock_targets rx_clk]
  }
  add_delay_chains
  connect_sram_clocks $sram_offsets 150
  split_long_leaves $long_leaf $leaf_group

  # scheduled offsets, for the offsets report
  set mean [register_mean core_clk]
  set file [open [file join [file dirname $::env(STAGE_OUTPUT)] offsets.txt] w]
  foreach pin $::sram_clock_pins {
    set name [[$pin getInst] getName]
    puts $file [format "%s %.1f" $name [expr {[pin_arrival $name/clk core_clk] - $mean}]]
  }
  close $file
}
