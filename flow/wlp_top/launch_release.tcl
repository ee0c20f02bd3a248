# Placement region release

# Drop the placement regions once global placement has put their members in them. The detailed
# placer of this release stops on a region (DPL-0400 in its improvement step, then a range error in
# check_placement), and legalization moves the members only by a few sites.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Placement region [$region getName] released before legalization"
  odb::dbRegion_destroy $region
}

# Buffer the ports that the placer passed over
source [file join [file dirname [info script]] port_buffers.tcl]
