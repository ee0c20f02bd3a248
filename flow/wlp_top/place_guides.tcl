# Global placement guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep the top's logic out of the port strips along the north and south edges. Global placement
# spreads cells into any free rows, and without these soft blockages it moved timeout counters
# there, 90 um from the band, for a 550 ps setup miss. Soft blockages still take the port
# buffers at legalization.
set strip [expr {round($::env(PORT_STRIP_ROWS) * 0.27 * $dbu)}]
foreach {bottom top} [list [$core yMin] [expr {[$core yMin] + $strip}] [expr {[$core yMax] - $strip}] [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top]
  $blockage setSoft
}
puts "Place guides: soft blockages over the north and south port strips"

source [file join [file dirname [info script]] launch_region.tcl]
source [file join [file dirname [info script]] queue_region.tcl]
