source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $die_grid x_grid y_grid
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $micron}]
set m $core_margin

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# partitions
# Lane order west to east, R0, on the south strip; the origins lie on the
# x and y grids of the partition's outline, so that their tracks and rows
# continue the top's.
set lanes [instances_of pcs_lane]
if {[llength $lanes] != 8} {
  utl::error FLW 9 "expected eight partitions, found [llength $lanes]"
}
set lane [[ord::get_db] findMaster pcs_lane]
set lane_width [expr {double([$lane getWidth]) / $micron}]
set index 0
foreach name $lanes {
  set x [expr {round(($m + $lane_side_space + $index * ($lane_width + $lane_channel)) / $x_grid) * $x_grid}]
  set y [expr {round(($m + $south_strip) / $y_grid) * $y_grid}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  incr index
}

# SRAMs
# Four pairs spread evenly over the upper leg, in lane order. In each pair the
# western SRAM is mirrored (MY) so that both pin edges face the column between
# them. The north edges are flush with the upper leg's north core edge, to
# within the M4 track pitch on which the pins must stand.
set srams [instances_of fakeram_256x64]
if {[llength $srams] != 8} {
  utl::error FLW 10 "expected eight SRAMs, found [llength $srams]"
}
set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {double([$sram getWidth]) / $micron}]
set sram_height [expr {double([$sram getHeight]) / $micron}]
set notch_x [expr {double([lindex [lsort -integer -unique [lmap point [polygon_points [$block getDieAreaPolygon]] {lindex $point 0}]] 1]) / $micron}]
set slot [expr {($notch_x - 2 * $m) / 4}]
set pair_width [expr {2 * $sram_width + $sram_column}]
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $micron}]
set y [expr {floor(($die_height - $m - $sram_height) / $track) * $track}]
foreach {west east} $srams pair {0 1 2 3} {
  set x [expr {round(($m + $pair * $slot + ($slot - $pair_width) / 2) / $x_grid) * $x_grid}]
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [expr {$x + $sram_width + $sram_column}] $y] -orientation R0
}

foreach name [concat $lanes $srams] {
  [$block findInst $name] setPlacementStatus LOCKED
}
check_macro_placement

write_db $::env(STAGE_OUTPUT)
