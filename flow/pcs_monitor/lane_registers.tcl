# Lane registers
#
# Each lane's crossbar clock mux and the crossbar registers that it clocks,
# except the transmit stage registers, move to a band on the north strip
# over their partition's data pins, above the clock trunks, so that their
# clock comes from the partition's own clock tap and their data wires to the
# partition stay short. Left to the placer, the outer lanes' registers stood
# over 200 um from their taps. The cells move in after global placement,
# keeping their x order, and detailed placement legalizes them where they
# stand. Fences did not serve: the global placer diverged on regions this
# small (GPL-0304), and detailed placement could not place the registers in
# exclusive regions made after it (DPL-0017).
source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $die_grid x_grid y_grid
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]

for {set lane 0} {$lane < 8} {incr lane} {
  set partition [$block findInst u_lane$lane]
  set mux [$block findInst [format {crossbar_lane\[%d\].u_clock_mux/u_mux} $lane]]
  if {$partition eq "NULL" || $mux eq "NULL"} {
    utl::error FLW 67 "no partition or clock mux for lane $lane"
  }

  # the mux and its registers
  set members [list $mux [$block findInst [format {crossbar_lane\[%d\].u_clock_mux/u_select_inv} $lane]]]
  set area 0.0
  set staged 0
  foreach load [[[$mux findITerm Y] getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]

    # the transmit stage registers stay where the placer put them, between
    # the source and destination bands, to split the lane-to-lane paths
    if {[regexp {transmit_lane[^/]*\.stage_} [$inst getName]]} {
      incr staged
      continue
    }
    lappend members $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $micron / $micron}]
  }
  if {$staged == 0} {
    utl::error FLW 70 "no transmit stage registers found on lane $lane's crossbar clock"
  }

  # band over the partition's data pins
  set xs {}
  foreach pin [$partition getITerms] {
    if {![regexp {^lane_(rx|tx)_} [[$pin getMTerm] getName]]} continue
    lassign [$pin getAvgXY] found x y
    lappend xs [expr {double($x) / $micron}]
  }
  set x_min [expr {floor([tcl::mathfunc::min {*}$xs] / $x_grid) * $x_grid}]
  set x_max [expr {ceil([tcl::mathfunc::max {*}$xs] / $x_grid) * $x_grid}]
  set y_min [expr {double([[$partition getBBox] yMax]) / $micron + $lane_band_clearance}]
  set y_min [expr {ceil($y_min / $row_height - 1e-9) * $row_height}]
  set rows [expr {int(max($y_grid / $row_height, ceil($area / $lane_band_density / ($x_max - $x_min) / $row_height)))}]
  set y_max [expr {$y_min + $rows * $row_height}]

  # cells into the band, in their x order, dealt over its rows
  set order [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [$inst getOrigin] 0]}]]
  set index 0
  foreach entry $order {
    lassign $entry inst x
    set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
    set x [expr {min(max(double($x) / $micron, $x_min), $x_max - $width)}]
    set y [expr {$y_min + ($index % $rows) * $row_height}]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    incr index
  }
  utl::info FLW 68 [format "lane %d: %d cells (%.1f um2) moved into (%.2f %.2f) (%.2f %.2f), %d stage registers left in place" \
    $lane [llength $members] $area $x_min $y_min $x_max $y_max $staged]
}

write_db $::env(STAGE_OUTPUT)
