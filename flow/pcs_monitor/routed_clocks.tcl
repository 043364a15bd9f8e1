# Shift-mode clock branches and SRAM clocks on the routed top's extracted wires
#
# The clock-tree stage balances the scan_clk side of the clock muxes on
# placement estimates, which the routed branches miss by up to 176 ps at FF
# (top-eco-19). Each mux feeds one tree in both modes, so the
# scan_clk branches are given delay stages here until every branch stands
# as far after its functional arrival as the latest one; paths between
# core_clk registers then keep their functional skew in shift mode. Only
# the scan_clk side is touched, which functional mode holds at 0.

proc plain_name {name} {
  string map {\\ {}} $name
}

# clock pin names of the registers behind a clock mux, through the tree's buffers
proc mux_registers {mux} {
  set inst [[ord::get_db_block] findInst $mux]
  if {$inst eq "NULL"} {
    utl::error FLW 105 "no clock mux $mux"
  }
  set found {}
  set drivers [list [$inst findITerm Y]]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    foreach load [[$driver getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set cell [$load getInst]
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend found [plain_name [$cell getName]/CLK]
      } elseif {[string match BUF* [[$cell getMaster] getName]]} {
        lappend drivers [$cell findITerm Y]
      }
    }
  }
  return $found
}

# {clock {pin name {scene seconds}}} over the top's registers
proc register_times {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin scenes} $pins {
      dict set times $clock [plain_name [get_full_name $pin]] $scenes
    }
  }
  return $times
}

proc group_mean {times clock scene names} {
  set values {}
  foreach name $names {
    if {[dict exists $times $clock $name $scene]} {
      lappend values [dict get $times $clock $name $scene]
    }
  }
  if {![llength $values]} {
    utl::error FLW 106 "no register of the group has a $clock arrival in scene $scene"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}
}

proc pin_time {name clock scene} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrivals $clock $scene]} {
    utl::error FLW 107 "no $clock arrival at $name in scene $scene"
  }
  expr {[dict get $arrivals $clock $scene] * 1e12}
}

# the middle of the partition's register range behind a clock pin, from its fast model, in ps
proc partition_middle {pin} {
  global lane_views
  set file [open $lane_views/pcs_lane_ff.lib]
  set model [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $model]
  set delays {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"}]
    if {$start < 0 || ![regexp -start $start $pattern $model -> delay]} {
      utl::error FLW 108 "no $type clock tree arc on $pin in the partition's fast model"
    }
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# Each branch: the pin where its delay stages go, and at each corner how
# far its registers' mean shift arrival stands after their functional
# reference. A crossbar lane's and the core registers' reference is their
# own mean core_clk arrival, and a partition's is its core_clk pin and the
# middle of its range inside, against its scan_clk pin and range. The
# receive capture registers keep their functional place against the
# partition's receive side, which takes scan_clk with its core side, and
# the register port's registers, on a clock of their own in functional
# mode, go with the core registers.
proc shift_branches {} {
  set times [register_times]
  set inside {}
  foreach pin {core_clk scan_clk rx_clk} {
    dict set inside $pin [partition_middle $pin]
  }
  set crossbar {}
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set mux [format {crossbar_lane\[%d\].u_clock_mux/u_mux} $lane]
    set names [mux_registers $mux]
    foreach name $names {
      dict set crossbar $name 1
    }
    dict set lanes $lane $names
  }
  set core {}
  foreach name [dict keys [dict get $times core_clk]] {
    if {![dict exists $crossbar $name]} {
      lappend core $name
    }
  }
  set branches {}
  foreach corner {ff ss} {
    set shift ${corner}_shift
    dict for {lane names} $lanes {
      dict set branches crossbar_$lane pin [format {crossbar_lane\[%d\].u_clock_mux/u_mux/B1} $lane]
      dict set branches crossbar_$lane $corner \
        [expr {[group_mean $times scan_clk $shift $names] - [group_mean $times core_clk $corner $names]}]
    }
    set core_func [group_mean $times core_clk $corner $core]
    dict set branches core pin u_core_clock_mux/u_mux/B1
    dict set branches core $corner [expr {[group_mean $times scan_clk $shift $core] - $core_func}]
    for {set lane 0} {$lane < 8} {incr lane} {
      set core_side [expr {[pin_time u_lane$lane/core_clk core_clk $corner] + [dict get $inside core_clk]}]
      set scan_side [expr {[pin_time u_lane$lane/scan_clk scan_clk $shift] + [dict get $inside scan_clk]}]
      set rx_side [expr {[pin_time u_lane$lane/rx_clk rx_clk_$lane $corner] + [dict get $inside rx_clk]}]
      dict set branches partition_$lane pin u_lane$lane/scan_clk
      dict set branches partition_$lane $corner [expr {$scan_side - $core_side}]
      set mux [format {receive\[%d\].u_rx_clock_mux/u_mux} $lane]
      set names [mux_registers $mux]
      set lead [expr {$rx_side - [group_mean $times rx_clk_$lane $corner $names]}]
      dict set branches receive_$lane pin $mux/B1
      dict set branches receive_$lane $corner [expr {[group_mean $times scan_clk $shift $names] + $lead - $core_side}]
    }
    dict set branches register pin u_reg_clock_mux/u_mux/B1
    dict set branches register $corner \
      [expr {[group_mean $times scan_clk $shift [dict keys [dict get $times reg_clk]]] - $core_func}]
  }
  return $branches
}

# {branch ps}: how far each branch's offset at a corner stands short of
# the reference branch's
proc shift_shortfalls {branches reference corner} {
  set shortfalls {}
  dict for {name branch} $branches {
    dict set shortfalls $name [expr {[dict get $branches $reference $corner] - [dict get $branch $corner]}]
  }
  return $shortfalls
}

# One more delay stage right before a pin, made in the database as the
# clock-tree stage makes its stages: insert_buffer legalizes its cell at
# once, which crashed in the detailed placer before any placement of the
# session. A partition's pin gets its stage just outside the partition.
proc add_delay_stage {pin name} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    utl::error FLW 109 "no cell [file dirname $pin] for a delay stage"
  }
  set iterm [$inst findITerm [file tail $pin]]
  lassign [$iterm getAvgXY] found x y
  if {[[$inst getMaster] isBlock]} {
    set y [expr {[[$inst getBBox] yMax] + 2 * $micron}]
  }
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_${index}_net] ne "NULL"} {
    incr index
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] ${name}_$index]
  set output [odb::dbNet_create $block ${name}_${index}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

# The branch with the largest offset at FF is the reference, since stages
# only add delay. Each other branch takes the count of stages that meets it
# at FF and the count that meets it at SS, mixed by weight (the share of
# SS), as one stage is worth more at SS than at FF and the branches' own
# wires are not. Two rounds: the first counts a stage at the given steps
# (ps at FF and SS), the second at the mean of what the first round's
# stages gave.
proc balance_shift_clocks {fast_step slow_step weight refresh} {
  set steps [dict create ff $fast_step ss $slow_step]
  set branches [shift_branches]
  set reference ""
  dict for {name branch} $branches {
    if {$reference eq "" || [dict get $branch ff] > [dict get $branches $reference ff]} {
      set reference $name
    }
  }
  set counts {}
  for {set round 0} {$round < 2} {incr round} {
    set shortfalls [dict create ff [shift_shortfalls $branches $reference ff] ss [shift_shortfalls $branches $reference ss]]
    if {$round > 0} {
      foreach corner {ff ss} {
        set gains {}
        dict for {name count} $counts {
          if {$count > 0} {
            lappend gains [expr {([dict get $before $corner $name] - [dict get $shortfalls $corner $name]) / $count}]
          }
        }
        if {[llength $gains]} {
          dict set steps $corner [expr {max([dict get $steps $corner] / 2.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        }
      }
    }
    set before $shortfalls
    set counts {}
    set total 0
    dict for {name branch} $branches {
      set fast [expr {[dict get $shortfalls ff $name] / [dict get $steps ff]}]
      set slow [expr {[dict get $shortfalls ss $name] / [dict get $steps ss]}]
      set count [expr {max(0, int(floor((1.0 - $weight) * $fast + $weight * $slow + 0.5)))}]
      utl::info FLW 110 [format "shift balance, round %d: %s %.1f ps short of %s at FF, %.1f at SS; %d stages of %.1f and %.1f ps" \
        $round $name [dict get $shortfalls ff $name] $reference [dict get $shortfalls ss $name] $count \
        [dict get $steps ff] [dict get $steps ss]]
      for {set stage 0} {$stage < $count} {incr stage} {
        add_delay_stage [dict get $branch pin] shift_balance_$name
      }
      dict set counts $name $count
      incr total $count
    }
    if {!$total} break
    {*}$refresh
    set branches [shift_branches]
  }
  dict for {name branch} $branches {
    utl::info FLW 111 [format "shift balance: %s %.1f ps short of %s at FF, %.1f at SS" $name \
      [dict get [shift_shortfalls $branches $reference ff] $name] $reference [dict get [shift_shortfalls $branches $reference ss] $name]]
  }
}

# An SRAM clock more than limit ps before the top's registers' mean
# core_clk arrival at SS takes delay stages until it is not: SRAM 4's
# clock, built 117.9 ps early on placement estimates, stands 126.1 ps early
# on the routed wires (top-eco-19).
proc hold_sram_offsets {limit refresh} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set times [register_times]
    set mean [group_mean $times core_clk ss [dict keys [dict get $times core_clk]]]
    set early 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
      set name [$inst getName]
      set offset [expr {[pin_time $name/clk core_clk ss] - $mean}]
      utl::info FLW 112 [format "%s clock %+.1f ps against the registers' mean at SS, round %d" $name $offset $round]
      if {$offset < -$limit} {
        add_delay_stage $name/clk sram_offset_[regsub -all {\W+} $name _]
        incr early
      }
    }
    if {!$early} break
    {*}$refresh
  }
}

# A delay stage (clock_delay_buffer) takes about 15 ps at FF and 25 ps at
# SS, and the shift-mode count mixes the two corners evenly. An SRAM
# clock is held within 110 ps of the top's registers' mean, which leaves
# 10 ps of the specification's 120 ps limit to the route of the change and
# to the partitions' registers, which the limit's mean takes in as well.
# refresh is a command that brings the wires' parasitics up to date after
# the stages are made.
proc routed_clock_adjustments {refresh} {
  balance_shift_clocks 14.0 25.0 0.5 $refresh
  hold_sram_offsets 110.0 $refresh
}
