# Rows and taps

# Cut the rows under the macros, with one row of halo above and below each and two sites beside
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.54 -halo_width_y 0.27

# Give every row segment a tap. The stock step skips rows that are too short for its pattern, such
# as those in the pin channels between the SRAMs, and ASAP7 wants a tap within 30 um of every cell.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found && [$box dx] >= [$tap getWidth]} {
    set inst [odb::dbInst_create $block $tap "TAP_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
}
puts "Taps: $added added to row segments without one, of $rows row segments"
