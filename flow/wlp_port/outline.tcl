# Partition outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Sum the synthesized cells and the growth of each flop into its scan twin
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin $dbu] - $area}]
  }
}

# Allow for part of the cells that the clock tree, hold repair and timing repair bring. They add about
# 7% to the placed cell area, and a share of it keeps both the placed and the routed partition within
# 2 points of the planned utilization.
set layout_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(LAYOUT_GROWTH_PCT) / 100.0)}]

# Estimate the taps from the row count and the platform's tap step of 25 um
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set row_height 0.27
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {$layout_area / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  set rows [expr {int($height / $row_height)}]
  set taps [expr {$rows * (2 + int($width / 25.0))}]
  set tap_area [expr {$taps * [master_area $tap $dbu]}]
  set core_area [expr {($layout_area + $tap_area) / $utilization}]
}

# Snap the core to whole pairs of rows and to eight sites, so that mirrored copies stay on the grid
set width [expr {round(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set height [expr {round($width * $aspect / 0.54) * 0.54}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "Outline: cells %.1f um2, scan growth %.1f um2, layout growth %.1f um2, taps %.1f um2" \
  $cell_area $scan_growth [expr {$layout_area - $cell_area - $scan_growth}] $tap_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  $width $height $die_width $die_height [expr {100.0 * ($layout_area + $tap_area) / ($width * $height)}]]

# Hand the outline to the floorplan step in place of the utilization
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
unset ::env(CORE_UTILIZATION)
