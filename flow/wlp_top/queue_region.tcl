# Ready queue region

source [file join [file dirname [info script]] cone.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the band and the west end of the SRAM block
set block_west ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "wlp_port"} {
    if {[$inst getOrient] eq "MX"} {
      set band_bottom [$box yMax]
    } else {
      set band_top [$box yMin]
    }
  } elseif {$block_west eq "" || [$box xMin] < $block_west} {
    set block_west [$box xMin]
  }
}

# Collect the queue's registers and clock gates, and the logic that feeds only them: the read mux
# in front of the head registers and the write select in front of the entry gates
set region [odb::dbRegion_create $block ready_queue]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region ready_queue]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match u_ready_queue.* [$inst getName]]} {
    $group addInst $inst
    lappend candidates {*}[cone_drivers $inst]
  }
}
set cone [grow_cone $group $candidates {}]
set area [group_area $group]

# Stand the queue against the SRAM block's west end, where its head drives the read address of
# every bank, and give it room for its own target density. Left free, global placement packed it
# with the contexts into one corner of the band at 50 to 55% after the tree, where 334 of the
# detailed router's 817 violations lay (run top-signoff-5).
# The global placer counts every placement blockage of the die, those over the port strips too, into
# the fixed area of each region, and packs the region's members to match (a target of 0.91 where
# 0.60 was asked). Widen the region by that area.
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set height [expr {($band_top - $band_bottom) / double($dbu)}]
set width [expr {($area / $::env(QUEUE_DENSITY) + $blocked) / $height}]
set halo [expr {round(0.54 * $dbu)}]
set x1 [expr {$block_west - $halo}]
set x0 [expr {$x1 - round($width * $dbu)}]
odb::dbBox_create $region $x0 $band_bottom $x1 $band_top
puts [format "Ready queue region: %d cells (%.1f um2, %d of logic) in x %.3f to %.3f um at a density of %.2f, %.1f um2 of blockages allowed for" \
  [llength [$group getInsts]] $area $cone [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
  $::env(QUEUE_DENSITY) $blocked]
