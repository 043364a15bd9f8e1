source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# core side
# Taps alternate between rows, one in every two tap distances of a row, plus
# an end cap at each end. A few rounds settle the side that holds cells and
# taps together.
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set row_height [expr {double([$tap getHeight]) / $micron}]
set side [expr {sqrt($cell_area / $utilization)}]
foreach round {1 2 3} {
  set taps [expr {int($side / $row_height) * (ceil($side / (2 * $tap_distance)) + 2)}]
  set side [expr {sqrt(($cell_area + $taps * $tap_area) / $utilization)}]
}

# outline
# The height is rounded up to the y grid; the width then gives 52% on the grid.
lassign $die_grid x_grid y_grid
set die_height [expr {ceil(($side + 2 * $core_margin) / $y_grid) * $y_grid}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {($cell_area + $taps * $tap_area) / $utilization / $core_height}]
set die_width [expr {round(($core_width + 2 * $core_margin) / $x_grid) * $x_grid}]
utl::info FLW 3 [format "cells %.1f um2, about %.0f taps, die %.3f x %.3f um" $cell_area $taps $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

write_db $::env(STAGE_OUTPUT)
