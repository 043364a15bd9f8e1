# Lists the die, the core outline and every instance's box for
# scripts/layout_picture.py.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [$master getType]}]
  puts $out "inst [$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
