# Core a fifth wider than placed

set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {([$core xMax] - [$core xMin]) * 6 / 5}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
puts "utilization_wide_core: core widened to [expr {double($width) / [$block getDbUnitsPerMicron]}] um"
