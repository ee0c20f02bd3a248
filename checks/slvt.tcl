# SLVT share per level

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set name "slvt $level"
set limit $::env(SLVT_LIMIT)
puts "slvt: $level from $::env(CHECK_ODB)"

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "slvt: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Count the level's own standard cells by threshold voltage; taps, fill and macros are left out
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "slvt: [join [lmap {vt count} $counts { list $vt $count }] {, }] of $cells cells"
if {$cells == 0} {
  puts "FAIL $name: cannot run: the database holds no standard cell"
  exit 1
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set figure [format "%.1f%% of %d cells (at most %g%%)" $share $cells $limit]
if {$share > $limit} {
  puts "FAIL $name: $figure"
  exit 1
}
puts "PASS $name: $figure"
