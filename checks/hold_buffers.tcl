# Hold buffer area per level

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set name "hold_buffers $level"
set limit $::env(HOLD_LIMIT)
set pattern $::env(HOLD_PATTERN)
puts "hold_buffers: $level from $::env(CHECK_ODB)"

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "hold_buffers: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Sum the area of the standard cells and of the hold buffers among them
puts "hold_buffers: hold buffers are the instances whose names match {$pattern}, as repair_timing names them"
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set masters {}
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {[regexp $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $size}]
    dict incr masters [$master getName]
    if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
      lappend strays [$inst getName]
    }
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $masters]]
puts "hold_buffers: $count hold buffers[join [lmap {master number} $masters { format ", %d %s" $number $master }] {}]"
if {[llength $strays]} {
  puts "hold_buffers: [llength $strays] matching instances are no buffers, for example [lindex $strays 0]"
}
if {$cell_area == 0} {
  puts "FAIL $name: cannot run: the database holds no standard cell"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% of %.1f um2 of cells (%d buffers, %.1f um2; at most %g%%)" \
  $share $cell_area $count $hold_area $limit]
if {$share >= $limit} {
  puts "FAIL $name: $figure"
  exit 1
}
puts "PASS $name: $figure"
