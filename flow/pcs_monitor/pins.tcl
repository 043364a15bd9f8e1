source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
read_libraries SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die_points [polygon_points [$block getDieAreaPolygon]]
set xs [lsort -integer -unique [lmap point $die_points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $die_points {lindex $point 1}]]
lassign [lmap x $xs {expr {double($x) / $micron}}] west notch_x east
lassign [lmap y $ys {expr {double($y) / $micron}}] south lower_height north

# nearest track of a layer to a coordinate, in um
proc on_track {layer coordinate} {
  global block tech micron
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($coordinate * $micron - $origin) / $step)}]
  expr {double($origin + $index * $step) / $micron}
}

# Places a pin with its outer end on a die edge. The edge is named by the
# direction it faces; the position runs along it.
proc edge_pin {port edge position layer} {
  global micron tech
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $micron}]
  set length [expr {4 * $width}]
  lassign $edge side level
  if {$side in {south north}} {
    set x [on_track $layer $position]
    set y [expr {$side eq "south" ? $level + $length / 2 : $level - $length / 2}]
    set size [list $width $length]
  } else {
    set y [on_track $layer $position]
    set x [expr {$side eq "west" ? $level + $length / 2 : $level - $length / 2}]
    set size [list $length $width]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    if {![llength $found]} {
      utl::error FLW 15 "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spreads ports evenly between two positions of an edge, alternating layers.
proc spread_pins {ports edge from to layers} {
  set pitch [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    edge_pin $port $edge [expr {$from + ($index + 0.5) * $pitch}] [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
  }
}

# PHY ports under their partitions
# Each data port sits under the partition pin that its path leads to, on the
# same layer, so that the south strip routes straight up.
set lane_master [[ord::get_db] findMaster pcs_lane]
set lanes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  lappend lanes [$inst getName]
  regexp {(\d+)$} [$inst getName] -> lane
  lassign [$inst getOrigin] lane_x lane_y
  foreach mterm [$lane_master getMTerms] {
    if {![regexp {^phy_(rx|tx)_data\[(\d+)\]$} [$mterm getName] -> way bit]} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {double($lane_x + ([$shape xMin] + [$shape xMax]) / 2) / $micron}]
    edge_pin "phy_${way}_data_${lane}\[$bit\]" [list south $south] $x $layer
  }
  set middle [expr {double($lane_x + [$lane_master getWidth] / 2) / $micron}]
  edge_pin rx_clk_$lane [list south $south] [expr {$middle - 0.5}] M7
  edge_pin rx_rst_n_$lane [list south $south] [expr {$middle + 0.5}] M7
}

# core clock and reset under the channel between lanes 3 and 4
set lane3 [$block findInst [lindex [lsort -dictionary $lanes] 3]]
set channel_middle [expr {double([[$lane3 getBBox] xMax]) / $micron + $lane_channel / 2}]
edge_pin core_clk [list south $south] [expr {$channel_middle - 0.5}] M7
edge_pin core_rst_n [list south $south] [expr {$channel_middle + 0.5}] M7

# register port and flags on the notch edges
spread_pins [port_names $notch_east_pins] [list east $notch_x] [expr {$lower_height + $pin_corner_keepout}] \
  [expr {$north - $pin_corner_keepout}] $vertical_edge_layers
spread_pins [port_names $notch_north_pins] [list north $lower_height] [expr {$notch_x + $pin_corner_keepout}] \
  [expr {$notch_x + $pin_corner_keepout + $flag_pin_span}] $horizontal_edge_layers

# test ports on the west edge
spread_pins [port_names $west_pins] [list west $west] [expr {$south + $pin_corner_keepout}] \
  [expr {$north - $pin_corner_keepout}] $vertical_edge_layers

# every port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 16 "ports without a pin: $missing"
}

write_db $::env(STAGE_OUTPUT)
