# Top outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Find the partition and the SRAM by query
set port_master ""
set sram_master ""
set ports 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] eq "wlp_port"} {
    set port_master $master
    incr ports
  } else {
    set sram_master $master
    incr srams
  }
}
if {$ports != 8 || $srams != 8} {
  utl::error FLW 830 "expected 8 partitions and 8 SRAMs, found $ports and $srams"
}
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Sum the synthesized cells and the growth of each flop into its scan twin
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin $dbu] - $area}]
  }
}
set sram_area [expr {$srams * $sram_width * $sram_height}]

# The partitions sit in two rows of four with their outer edges toward the die edges. The gap
# between neighbours carries no signal, since every partition pin is on its outer or inner edge,
# so it is one placement step (0.432 um, which keeps every copy on the site and M5 track grid).
set row_height 0.27
set placement_step 0.432
set gap $placement_step
set die_width [expr {4 * $port_width + 3 * $gap}]

# A strip of rows outside each row of partitions holds the batch port buffers
set strip [expr {$::env(PORT_STRIP_ROWS) * $row_height}]

# Size the central band for the utilization over the die less the partitions, counting the port
# strips, edge rows and gaps as the top's area, and no lower than the SRAM height with a few clear
# rows above and below it. The cells grow from synthesis to routing by the tree, the repair and the
# hold buffers (13.4% in run top-signoff-5). Taps come at one per 25 um of row.
set utilization [expr {$::env(BAND_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(LAYOUT_GROWTH_PCT) / 100.0}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set band_min [expr {$sram_height + 2 * $::env(SRAM_CLEAR_ROWS) * $row_height}]
set band $band_min
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {round((2 * $strip + $band) / $row_height) + 2}]
  set taps [expr {$rows * (2 + int($die_width / 25.0))}]
  set placed [expr {($cell_area + $scan_growth) * $growth + $taps * $tap_area + $sram_area}]
  set top_area [expr {$placed / $utilization}]
  set band [expr {($top_area - 2 * 3 * $gap * $port_height - 2 * $row_height * $die_width) / $die_width - 2 * $strip}]
}
set band_rows [expr {max(round($band / $row_height), int(ceil($band_min / $row_height - 1e-6)))}]
set band [expr {$band_rows * $row_height}]
set core_height [expr {2 * $port_height + 2 * $strip + $band}]

# Keep the outer rails one row in from the north and south die edges, so that their vias stay
# inside the die
set edge $row_height
set die_height [expr {$core_height + 2 * $edge}]
set top_area [expr {$die_width * $die_height - 8 * $port_width * $port_height}]

puts [format "Outline: cells %.1f um2, scan growth %.1f um2, taps %.1f um2, SRAMs %.1f um2" \
  $cell_area $scan_growth [expr {$taps * $tap_area}] $sram_area]
puts [format "Outline: partition %.3f x %.3f um, gap %.3f um, strips %.3f um, band %.3f um (%d rows, at least %.3f)" \
  $port_width $port_height $gap $strip $band $band_rows $band_min]
puts [format "Outline: die %.3f x %.3f um (%.3f:1), top area %.0f um2, planned utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $top_area [expr {100.0 * $placed / $top_area}]]

# Hand the outline to the floorplan step in place of the utilization. The rows reach the east and
# west die edges, and the strips lie between the partitions and the north and south edges.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 $edge $die_width [expr {$edge + $core_height}]]
unset ::env(CORE_UTILIZATION)
