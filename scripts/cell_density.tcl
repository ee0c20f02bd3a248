# Densest tiles of a layout: cell area (taps and blocks left out) over each square tile.
# Usage: DENSITY_ODB=path [DENSITY_TILE=20] [DENSITY_COUNT=8] openroad -no_init -exit scripts/cell_density.tcl

read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_um [expr {[info exists ::env(DENSITY_TILE)] ? $::env(DENSITY_TILE) : 20}]
set count [expr {[info exists ::env(DENSITY_COUNT)] ? $::env(DENSITY_COUNT) : 8}]
set tile [expr {round($tile_um * $dbu)}]

# Sum each cell's area into the tile that holds its origin
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {$x / $tile}],[expr {$y / $tile}]
  set cell [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell : $cell}]
}

set tiles {}
foreach key [array names area] {
  lappend tiles [list $key $area($key)]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $tiles] 0 [expr {$count - 1}]] {
  lassign $entry key cells
  lassign [split $key ,] column row
  puts [format "tile x %d-%d y %d-%d um: %.1f um2 of cells, %.0f%%" \
    [expr {$column * $tile_um}] [expr {($column + 1) * $tile_um}] [expr {$row * $tile_um}] [expr {($row + 1) * $tile_um}] \
    $cells [expr {100.0 * $cells / ($tile_um * $tile_um)}]]
}
