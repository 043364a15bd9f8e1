source [file dirname [info script]]/common.tcl

read_db $::env(STAGE_INPUT)
set view $::env(STAGE_OUTPUT)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [polygon_points [$block getDieAreaPolygon]]
if {[lindex $die 0] eq [lindex $die end]} {
  set die [lrange $die 0 end-1]
}
set ring [concat $die [list [lindex $die 0]]]

proc um {value} {
  expr {double($value) / $::micron}
}

# rectangles that tile a rectilinear polygon, one row of them between each
# pair of its neighbouring y coordinates, {x1 y1 x2 y2} in database units
proc polygon_rectangles {points} {
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rectangles {}
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    set start ""
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      set inside [point_inside [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $points]
      if {$inside && $start eq ""} {
        set start $x1
      } elseif {!$inside && $start ne ""} {
        lappend rectangles [list $start $y1 $x1 $y2]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend rectangles [list $start $y1 [lindex $xs end] $y2]
    }
  }
  return $rectangles
}

# abstract
if {[file extension $view] eq ".lef"} {
  set outline [polygon_rectangles $die]
  if {[llength $outline] == 1} {
    write_abstract_lef -bloat_occupied_layers $view
    exit
  }

  # L-shaped outline
  # LEF has no polygonal SIZE, so SIZE stays the bounding box. The abstract
  # covers that whole box on every occupied layer, the notch included, which
  # would keep the chip's routes and the management controller out of the
  # notch. Each obstruction is cut to the outline, and the outline itself
  # goes on the OVERLAP layer, LEF's way of giving a block a rectilinear
  # shape. The kit's technology LEF has that layer commented out, and
  # OpenROAD then drops the rest of an OBS after it with only a warning, so
  # it comes last.
  set pins_outside {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach x [list [$box xMin] [$box xMax]] {
          foreach y [list [$box yMin] [$box yMax]] {
            if {![point_inside $x $y $die]} {
              lappend pins_outside [$bterm getName]
            }
          }
        }
      }
    }
  }
  if {[llength $pins_outside]} {
    utl::error FLW 21 "pins outside the die outline: [lrange [lsort -unique $pins_outside] 0 9]"
  }

  write_abstract_lef -bloat_occupied_layers $view

  # obstructions cut to the outline
  set channel [open $view]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines "  OBS"]
  set end [lsearch -exact -start [expr {max($start, 0)}] $lines "  END"]
  if {$start < 0 || $end < 0} {
    utl::error FLW 22 "$view has no obstruction section to cut to the outline"
  }
  set obstructions {"  OBS"}
  foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      lappend obstructions "    LAYER $layer ;"
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $micron)}}] x1 y1 x2 y2
      foreach piece $outline {
        lassign $piece px1 py1 px2 py2
        set cut [list [expr {max($x1, $px1)}] [expr {max($y1, $py1)}] [expr {min($x2, $px2)}] [expr {min($y2, $py2)}]]
        lassign $cut cx1 cy1 cx2 cy2
        if {$cx1 < $cx2 && $cy1 < $cy2} {
          lappend obstructions "     RECT  [join [lmap value $cut {um $value}]] ;"
        }
      }
    } else {
      utl::error FLW 23 "$view: obstruction line '$line' does not read as LAYER or RECT"
    }
  }
  set corners [lmap point $die {list [um [lindex $point 0]] [um [lindex $point 1]]}]
  lappend obstructions "    LAYER OVERLAP ;" "     POLYGON  [join [concat {*}$corners]] ;"
  set channel [open $view w]
  puts -nonewline $channel [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end end]] \n]
  close $channel
  utl::info FLW 24 [format "%s: obstructions cut to the %d-cornered outline, %d pins inside it" \
    [file tail $view] [llength $corners] [llength [$block getBTerms]]]
  exit
}

# constraints of one mode, as the final database reads them
# The committed SDCs set port budgets from the mean clock arrival with the
# sign-off command's helper, which other tools do not have. write_sdc gives
# each budget as a plain -reference_pin on the register nearest the mean,
# chosen here at SS, with the built tree and extracted parasitics.
if {[file extension $view] eq ".sdc"} {
  regexp {\.(\w+)\.sdc$} $view -> mode
  read_libraries SS
  read_spef [file rootname $::env(STAGE_INPUT)].spef
  set ::clock_tree_built 1
  tee -variable messages [list read_sdc $project/constraints/$level.$mode.sdc]
  set unmatched [regexp -all -inline {[^\n]*not found[^\n]*} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 25 "$level.$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  write_sdc -no_timestamp -digits 3 $view
  exit
}

# pin order
# Each signal pin on its edge, named by the direction that the edge faces
# and its coordinate (an L has two edges facing north and two facing east),
# in order west to east or south to north. Supply pins are the grid's
# straps, not edge pins, and stay out.
if {[file extension $view] eq ".csv"} {
  set edges {}
  foreach first [lrange $ring 0 end-1] second [lrange $ring 1 end] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$y1 == $y2 && $x1 != $x2} {
      set side [expr {[point_inside [expr {($x1 + $x2) / 2.0}] [expr {$y1 + 1}] $die] ? "south" : "north"}]
      lappend edges [list $side $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    } elseif {$x1 == $x2 && $y1 != $y2} {
      set side [expr {[point_inside [expr {$x1 + 1}] [expr {($y1 + $y2) / 2.0}] $die] ? "west" : "east"}]
      lappend edges [list $side $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }

  set rows {}
  set off_edge {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
      lappend off_edge "$name ([llength $boxes] shapes)"
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found ""
    foreach edge $edges {
      lassign $edge side level low high
      switch $side {
        south { set on [expr {[$box yMin] == $level && $x >= $low && $x <= $high}]; set position $x }
        north { set on [expr {[$box yMax] == $level && $x >= $low && $x <= $high}]; set position $x }
        west { set on [expr {[$box xMin] == $level && $y >= $low && $y <= $high}]; set position $y }
        east { set on [expr {[$box xMax] == $level && $y >= $low && $y <= $high}]; set position $y }
      }
      if {$on} {
        set found [list $side $level $position]
        break
      }
    }
    if {$found eq ""} {
      lappend off_edge $name
      continue
    }
    lassign $found side level position
    lappend rows [list [lsearch {south east north west} $side] $side $level $position $name \
      [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
  }
  if {[llength $off_edge]} {
    utl::error FLW 26 "[llength $off_edge] pins are not on a die edge: [lrange $off_edge 0 9]"
  }

  # lsort keeps the order of equal elements, so the last sort ranks first
  set rows [lsort -integer -index 0 [lsort -integer -index 2 [lsort -real -index 3 $rows]]]
  set channel [open $view w]
  puts $channel "edge,edge_at_um,order,pin,direction,layer,x_um,y_um"
  set previous ""
  foreach row $rows {
    lassign $row rank side level position name direction layer x y
    if {[list $side $level] ne $previous} {
      set order 0
      set previous [list $side $level]
    }
    incr order
    puts $channel [format "%s,%.3f,%d,%s,%s,%s,%.3f,%.3f" $side [um $level] $order $name $direction $layer [um $x] [um $y]]
  }
  close $channel
  utl::info FLW 27 "[file tail $view]: $signal_pins signal pins on [llength [lsort -unique [lmap row $rows {lrange $row 1 2}]]] edges"
  exit
}

# timing model of one corner, on the built tree and extracted parasitics
# The ports' driving cells are left out: write_timing_model would count the
# clock port's driver into every arc, and the level above has its own drivers.
regexp {_(ss|tt|ff)\.lib$} $view -> corner
read_libraries [string toupper $corner]
read_spef [file rootname $::env(STAGE_INPUT)].spef
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $project/constraints/$level.func.sdc

# scan_clk
# The level above takes one model for both modes, so the model carries arcs
# on scan_clk as well. The clock muxes keep scan_clk apart from the
# functional clocks, which only meet it there. The top's functional SDC
# holds scan_clk at 0, which is lifted here.
set functional_clocks [lmap clock [all_clocks] {get_name $clock}]
free_scan_controls
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_groups -logically_exclusive -group scan_clk -group $functional_clocks
set_propagated_clock [all_clocks]

# hold on the scan inputs and the settings in shift mode
# The functional SDC leaves hold out from scan_in (scan data moves only in
# shift mode) and from the held settings and their load toggle (still in
# functional mode). The partition's shift-mode SDC checks hold on all of them
# against scan_clk, and the top sees that hold only through this model, so
# the model keeps those checks against scan_clk and leaves them out against
# the functional clocks.
# (The top's own model is not read by a level above in this flow.)
set shift_hold_inputs {scan_in[*] cfg_marker_spacing[*] cfg_lock_misses[*] cfg_load_req}
if {$level eq "pcs_lane"} {
  set scan_inputs [get_ports {scan_in[*]}]
  set settings [get_ports {cfg_marker_spacing[*] cfg_lock_misses[*] cfg_load_req}]
  unset_path_exceptions -hold -from $scan_inputs
  unset_path_exceptions -hold -from $settings
  set_false_path -hold -from $scan_inputs -to [get_clocks $functional_clocks]
  set_false_path -hold -from $settings -to [get_clocks $functional_clocks]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view

# every such input has a hold check in the model
proc hold_checked_pins {file} {
  set channel [open $file]
  set pins {}
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {timing_type : hold_(rising|falling)} $line]} {
      dict set pins $pin 1
    }
  }
  close $channel
  return [dict keys $pins]
}
if {$level eq "pcs_lane"} {
  set checked [hold_checked_pins $view]
  set missing {}
  foreach pattern $shift_hold_inputs {
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if {$name ni $checked} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    utl::error FLW 92 "[file tail $view]: [llength $missing] shift-mode inputs have no hold check: [lrange $missing 0 9]"
  }
  utl::info FLW 93 "[file tail $view]: hold checks on all [llength [get_ports $shift_hold_inputs]] scan and settings inputs"
}

# clock-to-output against the slow model
# With more than one corner loaded the generator gives every model the slow
# clock-to-output, which would hide hold misses at the top. Each model has a
# session of its own, and the fast one must be faster on every output arc.
if {$corner ne "ff"} {
  exit
}

proc clock_to_output {file} {
  set channel [open $file]
  set arcs {}
  set edge ""
  set table ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set edge ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
      set edge [expr {$type in {rising_edge falling_edge} ? $type : ""}]
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {$edge ne "" && $table in {cell_rise cell_fall} && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      dict set arcs "$pin $related $edge $table" [split [string map {" " ""} $values] ,]
    }
  }
  close $channel
  return $arcs
}

set slow_view [string map {_ff.lib _ss.lib} $view]
set slow [clock_to_output $slow_view]
set fast [clock_to_output $view]
if {![dict size $fast] || [lsort [dict keys $fast]] ne [lsort [dict keys $slow]]} {
  utl::error FLW 17 "$view and $slow_view do not have the same clock-to-output arcs ([dict size $fast] and [dict size $slow])"
}
set slowest_slow 0
set slowest_fast 0
set least_margin inf
dict for {arc fast_values} $fast {
  foreach fast_value $fast_values slow_value [dict get $slow $arc] {
    set least_margin [expr {min($least_margin, $slow_value - $fast_value)}]
  }
  set slowest_slow [expr {max($slowest_slow, [lindex [dict get $slow $arc] 0])}]
  set slowest_fast [expr {max($slowest_fast, [lindex $fast_values 0])}]
}
utl::info FLW 19 [format "%d clock-to-output arcs, slowest at the least load %.1f ps at SS and %.1f ps at FF, FF faster by at least %.1f ps" \
  [dict size $fast] $slowest_slow $slowest_fast $least_margin]
if {$least_margin <= 0} {
  utl::error FLW 20 "the FF model's clock-to-output is not below the SS model's on every arc"
}
