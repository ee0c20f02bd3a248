# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Order the outer edge with the record-batch port around the se clock
set outer [concat \
  [bus_bits batch_index 0 127] \
  [bus_bits batch_lane_mask 0 15] \
  batch_valid batch_ready se_rst_n se_clk scan_clk \
  [bus_bits batch_node_id 0 11] \
  [bus_bits batch_index 128 255]]

# Order the inner edge with the beat port, settings and test ports around the core clock
set inner [concat \
  [bus_bits beat_index 0 63] \
  [bus_bits beat_count 0 3] \
  [bus_bits beat_node_id 0 11] \
  beat_valid beat_ready core_sync_rst_n core_clk core_rst_n \
  [bus_bits ctl_batch_age 0 7] \
  test_mode scan_en \
  [bus_bits scan_in 0 3] \
  [bus_bits scan_out 0 3] \
  [bus_bits beat_index 64 127]]

# Stop on a port that has no side or that is listed twice
set sided [lsort [concat $outer $inner]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]
if {$sided ne $ports || [llength [lsort -unique $sided]] != [llength $sided]} {
  utl::error FLW 801 "pin lists do not match the ports of $::env(DESIGN_NAME)"
}

# Collect the M5 tracks that keep clear of the supply straps
set strap_width $::env(SUPPLY_STRAP_WIDTH)
set strap_pair [expr {2 * $strap_width + $::env(SUPPLY_STRAP_SPACING)}]
set strap_pitch $::env(SUPPLY_STRAP_PITCH)
set strap_offset $::env(SUPPLY_STRAP_OFFSET)
set clearance 0.096
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set tracks {}
foreach track [$grid getGridX] {
  set x [expr {$track / double($dbu)}]
  if {$x < $die_left + 1.0 || $x > $die_right - 1.0} {
    continue
  }
  set phase [expr {fmod($x - $core_left - $strap_offset + $clearance, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  if {$phase > $strap_pair + 2 * $clearance} {
    lappend tracks $x
  }
}

# Spread one edge's pins evenly over the free tracks
proc place_edge {names tracks y} {
  set count [llength $names]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2.0} {
    utl::error FLW 802 "$count pins need at least [expr {2 * $count}] free tracks, found [llength $tracks]"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    incr index
  }
}

place_edge $outer $tracks $die_top
place_edge $inner $tracks 0.0
puts "Pins: [llength $outer] on the outer edge, [llength $inner] on the inner edge, [llength $tracks] free M5 tracks"
