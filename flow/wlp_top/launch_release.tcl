# Launch region release

# Drop the launch region once global placement has put its members in it. The detailed placer of
# this release stops on a region (DPL-0400 in its improvement step, then a range error in
# check_placement), and legalization moves the members only by a few sites.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[$region getName] eq "launch"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "Launch region released before legalization"
  }
}

# Buffer the ports that the placer passed over
source [file join [file dirname [info script]] port_buffers.tcl]
