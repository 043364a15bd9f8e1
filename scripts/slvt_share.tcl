set share_limit 0.35

set passed 0
set failed 0
proc verdict {ok text} {
  global passed failed
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

# Tie cells count. Taps, fill and decap carry no logic and are left out, and
# so are macros and hardened partitions.
proc logic_cell {master} {
  expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

set databases [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![llength $databases]} {
  verdict 0 "no database given (ODB)"
}

foreach path $databases {
  if {![file readable $path]} {
    verdict 0 "$path: no such database"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set level [$block getName]

  # count by threshold flavour
  set cells 0
  set flavours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    incr cells
    set flavour other
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
  set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
  puts "note  $level ($path): [join [lmap {flavour count} $flavours {expr {"$flavour $count"}}] {, }]"
  if {$cells == 0} {
    verdict 0 "$level SLVT share: the database holds no standard cell"
    continue
  }
  verdict [expr {$slvt <= $share_limit * $cells}] [format "%s SLVT %.1f%% (%d of %d cells), at most %.0f%%" \
    $level [expr {100.0 * $slvt / $cells}] $slvt $cells [expr {100 * $share_limit}]]
  odb::dbDatabase_destroy $db
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
