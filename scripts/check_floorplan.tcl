set level $::env(LEVEL)
set ::env(PROJECT_DIR) [pwd]
source flow/scripts/common.tcl

set failures 0
proc expect {condition what} {
  global failures
  set ok [uplevel 1 [list expr $condition]]
  puts "[expr {$ok ? "pass" : "FAIL"}]  $what"
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  format %.3f [expr {double($value) / 1000}]
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set area [expr {$area + double($x1) * $y2 - double($x2) * $y1}]
  }
  expr {abs($area) / 2e6}
}

# cells, taps and macros over the core polygon
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY] / 1e6}]
  }
  expr {$used / [polygon_area [polygon_points [$block getCoreAreaPolygon]]]}
}

# the specification's targets
set starting_utilization [dict get {pcs_lane 0.52 pcs_monitor 0.53} $level]
set widest_channel 10.0
set slvt_share 0.35
set chains 4
regexp {top_layer\s*=\s*"(M\d)"} [read [open signoff/$level.limits.toml]] -> top_layer

# routing layers in the settings
expect {[lindex $routing_layers 0] eq "M2" && [lindex $routing_layers 1] eq $top_layer} \
  "signal routing on $routing_layers, up to the level's $top_layer"
expect {[lindex $clock_routing_layers 1] eq $top_layer} "clock routing on $clock_routing_layers"
expect {$utilization == $starting_utilization} "floorplan sized for $utilization"

# starting utilization, from the grid stage's database beside the placed one,
# before placement removes and adds buffers
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [file join [file dirname $::env(ODB)] grid.odb]
set start [utilization [[$start_db getChip] getBlock]]
expect {abs($start - $starting_utilization) <= 0.01} \
  [format "starting utilization %.1f%% (target %.0f%%)" [expr {100 * $start}] [expr {100 * $starting_utilization}]]

read_db $::env(ODB)
set block [ord::get_db_block]
set die_points [polygon_points [$block getDieAreaPolygon]]
set die [$block getDieArea]
puts [format "note  utilization now %.1f%%" [expr {100 * [utilization $block]}]]

# scan flops
set plain 0
set scan 0
set stitched 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match DFF* $name]} {
    incr plain
  }
  if {[string match SDFH* $name]} {
    incr scan
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
expect {$plain == 0 && $scan > 0} "every flop a scan flop ($scan SDFH, $plain others)"
expect {$slvt <= $slvt_share * $cells} [format "SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

# chains, once stitched: scan_in to scan_out through every scan flop once,
# across buffers and lockup latches
if {$stitched == 0} {
  puts "note  scan chains not stitched yet"
} else {
  expect {$stitched == $scan} "$stitched of $scan scan inputs connected"
  set ends [lrange [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]] end-[expr {$chains - 1}] end]
  set visited 0
  foreach start $ends {
    set net [[$block findBTerm $start] getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $length <= $scan} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          set next [[[$iterm getInst] findITerm QN] getNet]
          incr length
        } elseif {[llength [lmap term [$master getMTerms] {expr {[$term getIoType] eq "INPUT" ? 1 : [continue]}}]] == 1} {
          set next [lindex [lmap term [[$iterm getInst] getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set ended [$bterm getName]
        }
      }
      if {$ended ne ""} break
      set net $next
    }
    expect {$ended ne ""} "chain from $start ends on [expr {$ended eq "" ? "no scan output" : $ended}] after $length flops"
    incr visited $length
  }
  expect {$visited == $scan} "chains pass $visited of $scan scan flops"
}

# pins on their planned edges and layers
proc edge_of {pin} {
  global die block
  set box [$pin getBBox]
  foreach {side test} [list south {[$box yMin] == [$die yMin]} north {[$box yMax] == [$die yMax]} \
    west {[$box xMin] == [$die xMin]} east {[$box xMax] == [$die xMax]}] {
    if $test { return $side }
  }
  return inside
}

proc pin_layer {pin} {
  [[lindex [$pin getBoxes] 0] getTechLayer] getName
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set side [edge_of $pin]
  set layer [pin_layer $pin]
  set box [$pin getBBox]
  if {$level eq "pcs_lane"} {
    set wanted [expr {[string match phy_* $name] ? "south" : "north"}]
    set ok [expr {$side eq $wanted && $layer in $pin_layers}]
    set ok [expr {$ok && [$box xMin] - [$die xMin] >= $pin_corner_keepout * 1000 && [$die xMax] - [$box xMax] >= $pin_corner_keepout * 1000}]
  } else {
    lassign [lsort -integer -unique [lmap point $die_points {lindex $point 0}]] - notch_x
    lassign [lsort -integer -unique [lmap point $die_points {lindex $point 1}]] - lower_height
    if {[regexp {^(phy_(rx|tx)_data_\d|rx_clk_\d|rx_rst_n_\d|core_clk|core_rst_n)} $name]} {
      set ok [expr {$side eq "south"}]
    } elseif {[llength [lmap pattern [concat $notch_east_pins $notch_north_pins] {
        expr {[string match [string map {[*] {\[*\]}} $pattern] $name] ? 1 : [continue]}}]]} {
      set ok [expr {([$box xMax] == $notch_x && [$box yMin] >= $lower_height) || ([$box yMax] == $lower_height && [$box xMin] >= $notch_x)}]
    } else {
      set ok [expr {$side eq "west"}]
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($side, $layer)"
  }
}
expect {![llength $misplaced]} "pins on their planned edges and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# outline
set width [expr {double([$die dx]) / 1000}]
set height [expr {double([$die dy]) / 1000}]
if {$level eq "pcs_lane"} {
  expect {[llength $die_points] <= 5 && $width / $height >= 0.9 && $width / $height <= 1.1} "outline [um [$die dx]] x [um [$die dy]] um, square"
} else {
  expect {[llength [lsort -unique $die_points]] == 6 && abs($notch_x - [$die dx] / 2) <= 500} \
    "L outline [um [$die dx]] x [um [$die dy]] um, upper leg over the western half (notch at [um $notch_x], [um $lower_height])"
}

# macros and keep-outs
if {$level eq "pcs_monitor"} {
  set lanes {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      pcs_lane { lappend lanes $inst }
      fakeram_256x64 { lappend srams $inst }
    }
  }
  set by_name {apply {{a b} {expr {[lsort -dictionary [list [$a getName] [$b getName]]] eq [list [$a getName] [$b getName]] ? -1 : 1}}}}
  set lanes [lsort -command $by_name $lanes]
  set srams [lsort -command $by_name $srams]

  # partitions: lane order west to east, R0, one row on the south strip
  set previous ""
  foreach inst $lanes {
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "R0"} "[$inst getName] in R0"
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      expect {$gap > 0 && $gap <= $widest_channel * 1000 && [$box yMin] == [[$previous getBBox] yMin]} \
        "channel of [um $gap] um between [$previous getName] and [$inst getName]"
    }
    set previous $inst
  }

  # SRAM pairs: western MY, eastern R0, pin edges facing a shared column,
  # north edges flush with the upper leg's north core edge
  set core_top [lindex [lsort -integer [lmap point [polygon_points [$block getCoreAreaPolygon]] {lindex $point 1}]] end]
  foreach {west east} $srams {
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    expect {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap > 0} \
      "[$west getName] (MY) and [$east getName] (R0) face a column of [um $gap] um"
    foreach inst [list $west $east] {
      set below [expr {$core_top - [[$inst getBBox] yMax]}]
      expect {$below >= 0 && $below < [[[ord::get_db_tech] findLayer M4] getPitch]} \
        "[$inst getName] flush with the north core edge ([um $below] um below)"
    }
  }

  # no standard cell within the macro halo
  set halo [expr {round($macro_halo * 1000)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro [concat $lanes $srams] {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "no cell within $macro_halo um of a macro ($intruders found)"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
