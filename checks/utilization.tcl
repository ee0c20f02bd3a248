# Utilization per level

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set name "utilization $level"
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
puts "utilization: $level from $::env(CHECK_ODB)"

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "utilization: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Sum cells, taps, macros and partition outlines
set dbu [$block getDbUnitsPerMicron]
set area [dict create cells 0.0 taps 0.0 macros 0.0 partitions 0.0]
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] && [$master getName] in $::env(PARTITIONS)} {
    set box [$inst getBBox]
    dict set area partitions [expr {[dict get $area partitions] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    incr partitions
  } elseif {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros]]

# A partition is measured over its core, the top over its die less the partition outlines
if {$partitions == 0} {
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "utilization: core %.2f x %.2f um, %.1f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $free]
} else {
  set die [$block getDieArea]
  set free [expr {double([$die dx]) * [$die dy] / $dbu / $dbu - [dict get $area partitions]}]
  puts [format "utilization: die %.2f x %.2f um less %d partition outlines of %.1f um2, %.1f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $partitions \
    [dict get $area partitions] $free]
}
if {$free <= 0} {
  puts "FAIL $name: cannot run: no free area to measure against"
  exit 1
}

set utilization [expr {100.0 * $used / $free}]
set figure [format "%.1f%% (target %g +/- %g)" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL $name: $figure"
  exit 1
}
puts "PASS $name: $figure"
