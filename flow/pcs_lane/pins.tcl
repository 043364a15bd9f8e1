source $::env(PROJECT_DIR)/flow/scripts/common.tcl

read_db $::env(STAGE_INPUT)
read_libraries SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# pins by edge
# The groups of an edge follow each other west to east at an even pitch,
# alternating between the pin layers; place_pin puts each on the nearest track.
set placed {}
dict for {edge groups} $pin_edges {
  set ports {}
  foreach group $groups {
    foreach pattern $group {
      set names {}
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
      if {![llength $names]} {
        utl::error FLW 4 "pin group $pattern matches no port"
      }
      lappend ports {*}[lsort -dictionary $names]
    }
  }
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set pitch [expr {($die_width - 2 * $pin_corner_keepout) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [expr {$pin_corner_keepout + ($index + 0.5) * $pitch}]
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $micron}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    lappend placed $port
    incr index
  }
}

# every port has a place
set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $placed} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  utl::error FLW 5 "ports in no pin group: $missing"
}

write_db $::env(STAGE_OUTPUT)
