# Launch register region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Span the band east of the SRAM block, less a column at the die edge for the launch port buffers.
# The launch and skid registers and their clock gates must stay there, because launch_ready reaches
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

# Put the launch and skid registers and their clock gates in it
set group [odb::dbGroup_create $region launch]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_launcher\.(launch_|skid_|u_launch_gate|u_skid_gate)} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "Launch region: %d instances in x %.3f to %.3f um, y %.3f to %.3f um" $members \
  [expr {($block_east + $halo) / double($dbu)}] [expr {([[$block getDieArea] xMax] - $port_column) / double($dbu)}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}]]
