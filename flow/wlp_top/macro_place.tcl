# Partition and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the partitions and the SRAMs by query, and index the SRAMs by bank
set ports {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "wlp_port"} {
    lappend ports [$inst getName]
  } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank [$inst getName]
    set sram_master $master
  }
}
set port_master [[$block findInst [lindex $ports 0]] getMaster]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Place ports 0 to 3 along the north strip and ports 4 to 7 mirrored along the south strip, so
# that every copy has its batch pins toward its own die edge
set pitch [expr {($core_width - $port_width) / 3.0}]
set strip [expr {$::env(PORT_STRIP_ROWS) * 0.27}]
for {set port 0} {$port < 8} {incr port} {
  set x [expr {($port % 4) * $pitch}]
  if {$port < 4} {
    place_macro -macro_name u_port$port -location [list $x [expr {$core_top - $strip - $port_height}]] -orientation R0
  } else {
    place_macro -macro_name u_port$port -location [list $x [expr {$core_bottom + $strip}]] -orientation MX
  }
}
set band_bottom [expr {$core_bottom + $strip + $port_height}]
set band_top [expr {$core_top - $strip - $port_height}]

# Stand the eight banks in four facing pairs, bank 0 at the west end. The left bank of a pair is
# MY with its pins east and the right one R0 with its pins west, around a shared pin channel for
# the crossbar slices of both banks and the hold buffers of 288 SRAM inputs. Backs of neighbouring
# pairs are 1.08 um apart, so no row remains between them. The block ends 60 um from the east edge,
# which holds the launch and skid registers and the logic in front of them (842 um2 with padding).
# At 40 um, which served a band of 58.6 um, global placement found that region 119% full.
set channel 8.64
set back_gap 1.08
set launch_end 60.0
set pair_width [expr {2 * $sram_width + $channel}]
set block_width [expr {4 * $pair_width + 3 * $back_gap}]
set site 0.054
set block_left [expr {round(($core_width - $launch_end - $block_width) / $site) * $site}]
set sram_y [expr {$band_bottom + ($band_top - $band_bottom - $sram_height) / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$block_left + $pair * round(($pair_width + $back_gap) / $site) * $site}]
  place_macro -macro_name [dict get $banks [expr {2 * $pair}]] \
    -location [list $left $sram_y] -orientation MY
  set right [expr {ceil(($left + $sram_width + $channel) / $site) * $site}]
  place_macro -macro_name [dict get $banks [expr {2 * $pair + 1}]] \
    -location [list $right $sram_y] -orientation R0
}

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "Macro %-40s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
puts [format "Band %.3f to %.3f um, SRAM block %.3f to %.3f um" $band_bottom $band_top \
  $block_left [expr {$block_left + $block_width}]]
