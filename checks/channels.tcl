# Channels between partitions

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set name "channels $level"
set limit $::env(CHANNEL_LIMIT)
set dbu [$block getDbUnitsPerMicron]
puts "channels: $level from $::env(CHECK_ODB)"

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "channels: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Find the partition instances
set outlines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $::env(PARTITIONS)} {
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $outlines]} {
  puts "N/A $name: the database holds no partition instance"
  exit 0
}
puts "channels: [llength $outlines] partitions"

# Group partitions whose outlines share a vertical span into rows
set rows {}
foreach outline [lsort -integer -index 2 $outlines] {
  lassign $outline inst x0 y0 x1 y1
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex [lindex $rows $index] 0] - - row_y0 - row_y1
    if {$y0 < $row_y1 && $y1 > $row_y0} {
      lset rows $index [concat [lindex $rows $index] [list $outline]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $outline]
  }
}

# Measure the gap between neighbours in each row
set widest 0.0
set channels 0
set overlaps {}
foreach row $rows {
  set row [lsort -integer -index 1 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] west - - west_x1
    lassign [lindex $row $index] east east_x0
    set width [expr {double($east_x0 - $west_x1) / $dbu}]
    puts [format "channels: %s to %s, %.2f um" $west $east $width]
    if {$width < 0} {
      lappend overlaps "$west and $east"
    }
    set widest [expr {max($widest, $width)}]
    incr channels
  }
}

# Report the band between rows, which is not a channel
for {set index 1} {$index < [llength $rows]} {incr index} {
  set below [tcl::mathfunc::max {*}[lmap outline [lindex $rows [expr {$index - 1}]] { lindex $outline 4 }]]
  set above [tcl::mathfunc::min {*}[lmap outline [lindex $rows $index] { lindex $outline 2 }]]
  puts [format "channels: band between partition rows %d and %d, %.2f um (not judged)" \
    [expr {$index - 1}] $index [expr {double($above - $below) / $dbu}]]
}

if {$channels == 0} {
  puts "N/A $name: no two partitions stand side by side"
  exit 0
}
if {[llength $overlaps]} {
  puts "FAIL $name: partitions overlap: [join $overlaps {, }]"
  exit 1
}
set figure [format "widest of %d channels %.2f um (at most %g)" $channels $widest $limit]
if {$widest > $limit} {
  puts "FAIL $name: $figure"
  exit 1
}
puts "PASS $name: $figure"
