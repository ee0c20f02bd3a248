# Launch register region

source [file join [file dirname [info script]] cone.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Span the band east of the SRAM block, less a column at the die edge for the launch port buffers.
# The launch and skid registers and their load-enable muxes must stay there, because launch_ready reaches
# their enables through 330 ps and the launch register reaches its pins through 330 ps too.
set block_east 0
set band_bottom ""
set band_top ""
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
  } else {
    set block_east [expr {max($block_east, [$box xMax])}]
  }
}
set halo [expr {int(0.54 * $dbu)}]
set port_column [expr {int(2.7 * $dbu)}]
set region [odb::dbRegion_create $block launch]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$block_east + $halo}] $band_bottom \
  [expr {[[$block getDieArea] xMax] - $port_column}] $band_top

# Put the launch and skid registers in it
set group [odb::dbGroup_create $region launch]
set members 0
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_launcher\.(launch_|skid_)} [$inst getName]]} {
    $group addInst $inst
    lappend registers $inst
    incr members
  }
}

# Add the logic in front of the registers: every combinational cell whose loads all lie in the
# group, walked back from the registers' D and enable pins until a register, a macro, a port or a
# cell that also feeds logic elsewhere. Left out, the load-enable muxes went about 40 um west of
# their registers, and each register's output and input ran that far and back across the band's
# east end, where global routing then overflowed (run top-signoff-2). With the muxes alone in the
# group, the cells in front of them stayed west of the last SRAM and split each read-data bit there
# into its skid and launch branches, so that about 1,475 nets crossed that SRAM's column, where
# only M6 runs east and west, and global routing kept 4,216 overflows after five rounds (run
# top-route-4). With the whole cone inside, each read-data bit crosses once.
set candidates {}
foreach inst $registers {
  lappend candidates {*}[cone_drivers $inst]
}
set cone [grow_cone $group $candidates {}]
incr members $cone
puts "Launch region: $cone cells of logic in front of the registers"
puts [format "Launch region: %d instances in x %.3f to %.3f um, y %.3f to %.3f um" $members \
  [expr {($block_east + $halo) / double($dbu)}] [expr {([[$block getDieArea] xMax] - $port_column) / double($dbu)}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]
