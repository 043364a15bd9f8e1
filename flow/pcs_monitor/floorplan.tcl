source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $die_grid x_grid y_grid

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane [[ord::get_db] findMaster pcs_lane]
set lane_width [expr {double([$lane getWidth]) / $micron}]
set lane_height [expr {double([$lane getHeight]) / $micron}]

# lower leg
set die_width [snap [expr {2 * $core_margin + 2 * $lane_side_space + 8 * $lane_width + 7 * $lane_channel}] $x_grid]
set lower_height [snap [expr {2 * $core_margin + $south_strip + $lane_height + $north_strip}] $y_grid]
set notch_x [snap [expr {$die_width / 2}] $x_grid]

# upper leg
# Taps alternate between rows, one in every two tap distances of a row, plus
# an end cap at each end; the height is rounded up to the y grid.
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set row_height [expr {double([$tap getHeight]) / $micron}]
set lower_core [expr {($die_width - 2 * $core_margin) * ($lower_height - 2 * $core_margin)}]
set upper_height 0.0
foreach round {1 2 3} {
  set lower_rows [expr {$lower_height / $row_height}]
  set upper_rows [expr {$upper_height / $row_height}]
  set taps [expr {$lower_rows * (ceil($die_width / (2 * $tap_distance)) + 2) + $upper_rows * (ceil($notch_x / (2 * $tap_distance)) + 2)}]
  set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  set upper_height [expr {max(0.0, ($needed - $lower_core) / ($notch_x - 2 * $core_margin))}]
}
set die_height [snap [expr {$lower_height + $upper_height}] $y_grid]
utl::info FLW 8 [format "cells %.1f um2, macros %.1f um2, about %d taps; L of %.3f x %.3f um, notch at (%.3f, %.3f)" \
  $cell_area $macro_area [expr {int($taps)}] $die_width $die_height $notch_x $lower_height]

# outline
set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $lower_height $notch_x $lower_height $notch_x $die_height 0 $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$lower_height - $m}] \
    [expr {$notch_x - $m}] [expr {$lower_height - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
source $kit/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUTPUT)
