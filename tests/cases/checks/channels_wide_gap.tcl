# Partition 3 moved 15 um east

set block [ord::get_db_block]
set inst [$block findInst u_port3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 15 * [$block getDbUnitsPerMicron]}] $y
puts "channels_wide_gap: u_port3 moved 15 um east"
