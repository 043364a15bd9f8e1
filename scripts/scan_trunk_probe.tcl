# Places and pin spans of the top's scan_clk trunk buffers from its north
# end to the lane taps, and the loads of each lane's tap and of the buffers
# that feed the lane's receive and crossbar clock muxes, where the tree has
# them, for the run records. Spans are half perimeters of the pins' box, in um.
# usage: ODB=DATABASE openroad -no_init -exit scripts/scan_trunk_probe.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# half perimeter of a net's pins, in um
proc hp {net micron} {
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    lassign [$it getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}
}
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_trunk_(north|muxes|lane_\w+)$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] < 18} { error "[llength $names] scan_clk trunk buffers north of the channel in $::env(ODB), 18 or more expected" }
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name in $::env(ODB)" }
  lassign [$inst getOrigin] x y
  set out [[$inst findITerm Y] getNet]
  set in [[$inst findITerm A] getNet]
  set loads [llength [$out getITerms]]
  set wl [hp $out $micron]
  set wi [hp $in $micron]
  puts [format "%-32s at (%.1f, %.1f) master %s; in %s %.1f um; out %s %d pins %.1f um" $name [expr {$x/double($micron)}] [expr {$y/double($micron)}] [[$inst getMaster] getName] [$in getName] $wi [$out getName] [expr {$loads-1}] $wl]
}

foreach name [lsearch -all -inline -regexp [lsort -dictionary $names] {_(tap|rx|crossbar)[0-7]$}] {
  set net [[[$block findInst $name] findITerm Y] getNet]
  set line "$name loads:"
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    lassign [$it getAvgXY] f x y
    append line [format " %s/%s (%.1f, %.1f)" [[$it getInst] getName] [[$it getMTerm] getName] [expr {$x/double($micron)}] [expr {$y/double($micron)}]]
  }
  puts $line
}
