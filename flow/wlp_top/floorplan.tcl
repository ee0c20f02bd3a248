# Top pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Derive the partition columns and the band from the outline
set port_master [$db findMaster wlp_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set pitch [expr {($die_width - $port_width) / 3.0}]
set strip [expr {$::env(PORT_STRIP_ROWS) * 0.27}]
set band_bottom [expr {$core_bottom + $strip + $port_height}]
set band_top [expr {$core_top - $strip - $port_height}]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc pin_at {name layer x y} {
  switch -- $layer {
    M4 { set size {0.192 0.024} }
    M5 { set size {0.024 0.192} }
    M6 { set size {0.256 0.032} }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Tell whether a coordinate on a layer stays clear of that layer's supply straps. Each pair of
# straps starts half a strap width before its offset from the core origin. A wire beside a strap
# needs 0.072 um from its edge, so a pin's centre keeps 0.1 um: at 0.06 the record-batch wires left
# the die pins 0.048 um from the M5 straps' ends, 16 router violations at the south edge (run
# top-pins-1), and none with 0.1 (run top-pins-2).
proc clear_of_straps {layer position origin} {
  set width $::env(${layer}_STRAP_WIDTH)
  set pair [expr {2 * $width + $::env(${layer}_STRAP_SPACING)}]
  set clearance 0.1
  set phase [expr {fmod($position - $origin - $::env(${layer}_STRAP_OFFSET) + $width / 2.0 + $clearance, \
    $::env(${layer}_STRAP_PITCH))}]
  if {$phase < 0} {
    set phase [expr {$phase + $::env(${layer}_STRAP_PITCH)}]
  }
  expr {$phase > $pair + 2 * $clearance}
}

# Place each record-batch pin straight out from the partition pin that it feeds. North copies
# are R0 and south copies MX, so a pin keeps its x in both rows. The strips carry M5 supply straps,
# so a pin whose track a strap takes moves to the nearest free track and its wire jogs in the strip.
set batch_pins {}
foreach mterm [$port_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {[$box yMax] != [$port_master getHeight]} {
    continue
  }
  set name [$mterm getName]
  set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  for {set port 0} {$port < 8} {incr port} {
    switch -glob -- $name {
      batch_* { set top_name [string map [list batch_ batch${port}_] $name] }
      se_clk - se_rst_n { set top_name "$name\[$port\]" }
      default { continue }
    }
    set track [expr {round((($port % 4) * $pitch + $offset - 0.012) / 0.048)}]
    lappend batch_pins [list $top_name $track [expr {$port < 4 ? $die_height : 0.0}]]
    dict set taken "$track [expr {$port < 4}]" 1
  }
}
set moved 0
foreach pin $batch_pins {
  lassign $pin name track y
  set side [expr {$y > 0}]
  for {set step 0} {$step < 20} {incr step} {
    set shifted [expr {$track + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$step > 0 && [dict exists $taken "$shifted $side"]} {
      continue
    }
    if {[clear_of_straps M5 [expr {0.012 + $shifted * 0.048}] 0.0]} {
      break
    }
  }
  if {$shifted != $track} {
    dict set taken "$shifted $side" 1
    incr moved
  }
  pin_at $name M5 [expr {0.012 + $shifted * 0.048}] $y
}
puts "Pins: [llength $batch_pins] record-batch and se pins at the partitions' outer edges, $moved moved off a strap"

# Collect the M4 tracks of the band, half a micron in from its edges, and the M6 tracks that
# keep clear of the M6 supply straps over partitions 3 and 7 next to the band
proc tracks {first last offset pitch step} {
  set list {}
  for {set y [expr {$offset + ceil(($first - $offset) / $pitch) * $pitch}]} {$y <= $last} \
      {set y [expr {$y + $step * $pitch}]} {
    lappend list $y
  }
  return $list
}
set band_tracks [tracks [expr {$band_bottom + 0.5}] [expr {$band_top - 0.5}] 0.012 0.048 2]

proc clear_tracks {layer origin tracks} {
  set clear {}
  foreach track $tracks {
    if {[clear_of_straps $layer $track $origin]} {
      lappend clear $track
    }
  }
  return $clear
}

# Spread a list of pins evenly over a list of tracks on one edge
proc place_edge {names layer x tracks} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 1.0} {
    utl::error FLW 831 "$count pins on $layer need $count tracks, found [llength $tracks]"
  }
  set index 0
  foreach name $names {
    pin_at $name $layer $x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    incr index
  }
}

# Give each scan chain its ports on the side of the die that holds the chain. Ports 0, 1, 4 and 5
# and the top's chains 32, 33 and 36 are stitched in the west half, ports 2, 3, 6 and 7 and the
# top's chains 34 and 35 in the east half.
proc chain_bits {ports chains} {
  set bits {}
  foreach port $ports {
    for {set chain [expr {4 * $port}]} {$chain < 4 * $port + 4} {incr chain} {
      lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  foreach chain $chains {
    lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $bits
}

# Order the east edge from south to north: the scan ports of the south-east chains, the launch
# port with its controls in the middle of the band, and the scan ports of the north-east chains.
# Pins that the band's M4 tracks cannot take go to M6 over partitions 7 and 3.
set east [concat \
  [chain_bits {6 7} 34] \
  [bus_bits launch_index 0 255] \
  launch_valid launch_ready [bus_bits launch_count 0 5] [bus_bits launch_node_id 0 11] \
  [bus_bits launch_index 256 511] \
  [chain_bits {2 3} 35]]
set spill [expr {max(0, [llength $east] - [llength $band_tracks])}]
set south_count [expr {$spill / 2}]
set north_count [expr {$spill - $south_count}]
set south_tracks [clear_tracks M6 $core_bottom [tracks [expr {$band_bottom - 20.0}] [expr {$band_bottom - 0.5}] 0.016 0.064 2]]
set north_tracks [clear_tracks M6 $core_bottom [tracks [expr {$band_top + 0.5}] [expr {$band_top + 20.0}] 0.016 0.064 2]]
set south_tracks [lrange $south_tracks end-[expr {$south_count - 1}] end]
set north_tracks [lrange $north_tracks 0 [expr {$north_count - 1}]]
place_edge [lrange $east 0 [expr {$south_count - 1}]] M6 $die_width $south_tracks
place_edge [lrange $east $south_count end-$north_count] M4 $die_width $band_tracks
place_edge [lrange $east end-[expr {$north_count - 1}] end] M6 $die_width $north_tracks
puts "Pins: [llength $east] pins on the east edge, $spill of them on M6 beside the band"

# Order the west edge from south to north: scan ports of the south-west chains, AXI write side,
# clocks, resets and test controls, AXI read side, and scan ports of the north-west chains
set west [concat \
  [chain_bits {4 5} 32] \
  axi_awvalid axi_awready [bus_bits axi_awaddr 0 11] \
  axi_wvalid axi_wready [bus_bits axi_wdata 0 31] [bus_bits axi_wstrb 0 3] \
  axi_bvalid axi_bready [bus_bits axi_bresp 0 1] \
  core_rst_n cfg_rst_n core_clk cfg_clk scan_clk test_mode scan_en \
  axi_arvalid axi_arready [bus_bits axi_araddr 0 11] \
  axi_rvalid axi_rready [bus_bits axi_rdata 0 31] [bus_bits axi_rresp 0 1] \
  [chain_bits {0 1} {33 36}]]

# Keep the west pins off the rows' rails. The M5 strap pair at the west edge drops a via stack to
# every rail, and a pin on a rail's M4 track met its enclosure at 0.05 um, which left 60 router
# violations and shorts to VSS at the edge (run top-queue-2).
set west_tracks {}
foreach track [tracks [expr {$band_bottom + 0.5}] [expr {$band_top - 0.5}] 0.012 0.048 1] {
  set phase [expr {fmod($track - $core_bottom, 0.27)}]
  if {$phase > 0.075 && $phase < 0.195} {
    lappend west_tracks $track
  }
}
place_edge $west M4 0.0 $west_tracks
puts "Pins: [llength $west] pins on the west edge"

# Stop on a port that has no pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 832 "ports without a pin: [lrange $unplaced 0 9]"
}
