# Top supply grid

# Supply nets. The kept clock root muxes are released for the connection, because global_connect
# passes over dont_touch cells.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Voltage domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Core outline and port strips
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip [expr {$::env(PORT_STRIP_ROWS) * $row_height}]

# Rails on M1 and M2, straps on M5, M6 and M7, supply pins on M7
define_pdn_grid -name top -voltage_domains CORE -pins M7 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)

# M6 pairs on their usual phase, and one pair of its own in each port strip, since the usual phase
# can leave a strip with a strap that meets its M5 straps by a sliver or not at all. The strip pair
# goes at the die edge end of the widest gap that the regular pairs leave there, because pdngen
# dropped one strap of a pair centred in that gap. Where no gap is wide enough, the regular pairs
# that reach into the strip give way.
set m6_width $::env(M6_STRAP_WIDTH)
set m6_spacing $::env(M6_STRAP_SPACING)
set m6_pitch $::env(M6_STRAP_PITCH)
set m6_offset $::env(M6_STRAP_OFFSET)
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set first 0
set last [expr {int(floor(($core_height - $m6_offset + $m6_width / 2.0 - $m6_pair) / $m6_pitch + 1e-6))}]

# Find the widest gap that a list of blocked intervals leaves in a range
proc widest_gap {low high blocked} {
  set widest [list $low $low]
  set start $low
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval bottom top
    if {$top <= $start} {
      continue
    }
    if {$bottom >= $high} {
      break
    }
    if {$bottom - $start > [lindex $widest 1] - [lindex $widest 0]} {
      set widest [list $start $bottom]
    }
    set start $top
  }
  if {$high - $start > [lindex $widest 1] - [lindex $widest 0]} {
    set widest [list $start $high]
  }
  return $widest
}

set strip_pairs {}
foreach side {south north} {
  if {$side eq "south"} {
    set low $core_bottom
    set high [expr {$core_bottom + $strip - $m6_spacing}]
  } else {
    set low [expr {$core_top - $strip + $m6_spacing}]
    set high $core_top
  }
  set blocked {}
  for {set pair_index $first} {$pair_index <= $last} {incr pair_index} {
    set bottom [expr {$core_bottom + $m6_offset + $pair_index * $m6_pitch - $m6_width / 2.0}]
    lappend blocked [list [expr {$bottom - $m6_spacing}] [expr {$bottom + $m6_pair + $m6_spacing}]]
  }
  lassign [widest_gap $low $high $blocked] gap_bottom gap_top
  if {$gap_top - $gap_bottom < $m6_pair} {
    if {$side eq "south"} {
      set first [expr {int(ceil(($strip + $m6_width / 2.0 - $m6_offset) / $m6_pitch - 1e-6))}]
    } else {
      set last [expr {int(floor(($core_height - $strip - $m6_offset + $m6_width / 2.0 - $m6_pair) / $m6_pitch \
        + 1e-6))}]
    }
    set gap_bottom $low
    set gap_top $high
    if {$gap_top - $gap_bottom < $m6_pair} {
      utl::error FLW 840 "the $side port strip has no room for an M6 strap pair"
    }
  }
  if {$side eq "south"} {
    lappend strip_pairs [expr {$gap_bottom - $core_bottom + $m6_width / 2.0}]
  } else {
    lappend strip_pairs [expr {$gap_top - $core_bottom - $m6_pair + $m6_width / 2.0}]
  }
}
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr {$m6_offset + $first * $m6_pitch}] -number_of_straps [expr {$last - $first + 1}] \
  -extend_to_boundary
foreach strip_offset $strip_pairs {
  add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $strip_offset -number_of_straps 1 -extend_to_boundary -allow_out_of_core
}
puts [format "M6 pairs %d to %d on the regular phase, port strip pairs from %s um" $first $last \
  [join [lmap offset $strip_pairs {format %.3f [expr {$core_bottom + $offset - $m6_width / 2.0}]}] " and "]]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary

# Vias. The deck wants 45 nm between V6 cuts, more than pdngen leaves by default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Stack single-cut vias up to M5 from the rails that pdngen leaves without one: the outermost rail
# at each die edge, and the rails in the halo below and above each SRAM. At the die edges pdngen
# drops its own stacks (PDN-0195), because their wide M5 enclosure comes within the wide metal
# spacing of the record-batch pins. The south edge row's VSS rail then reached M5 at two points
# only and dropped 3.13% (run top-signoff-5). In a halo pdngen places no stack, so those rails were
# fed along M2 from the SRAM channels, 1.84% on VDD below banks 3 and 4 in the same run. pdngen
# keeps these stacks and runs its straps to them.
set sram_halo 0.5
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend srams [lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$coordinate / double($dbu)}
    }]
  }
}
set m5_width $::env(M5_STRAP_WIDTH)
set m5_pitch $::env(M5_STRAP_PITCH)
set stacks {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [expr {[$box xMin] / double($dbu)}]
  set row_right [expr {[$box xMax] / double($dbu)}]
  foreach y [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] {
    set row_bottom [expr {$y == [$box yMin] / double($dbu)}]
    set rail_net [expr {$row_bottom == ([$row getOrient] eq "R0") ? "VSS" : "VDD"}]
    set spans {}
    if {abs($y - $core_bottom) < 1e-3 || abs($y - $core_top) < 1e-3} {
      lappend spans [list $row_left $row_right]
    }
    foreach sram $srams {
      lassign $sram left bottom right top
      if {($y > $bottom - $sram_halo && $y < $bottom) || ($y > $top && $y < $top + $sram_halo)} {
        lappend spans [list [expr {max($row_left, $left - $sram_halo)}] \
          [expr {min($row_right, $right + $sram_halo)}]]
      }
    }
    set x0 [expr {$core_left + $::env(M5_STRAP_OFFSET)}]
    if {$rail_net eq "VDD"} {
      set x0 [expr {$x0 + $m5_width + $::env(M5_STRAP_SPACING)}]
    }
    foreach span $spans {
      lassign $span left right
      for {set x [expr {$x0 + ceil(($left + $m5_width / 2.0 - $x0) / $m5_pitch - 1e-6) * $m5_pitch}]} \
          {$x + $m5_width / 2.0 <= $right + 1e-6} {set x [expr {$x + $m5_pitch}]} {
        dict set stacks [list $rail_net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] 1
      }
    }
  }
}
set tech [ord::get_db_tech]
set wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
  VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set m5 [$tech findLayer M5]
set landing [expr {round(0.023 * $dbu)}]
set half_strap [expr {round($m5_width / 2.0 * $dbu)}]
set edge_patches 0
foreach stack [dict keys $stacks] {
  lassign $stack rail_net x y
  foreach via {VIA23 VIA34 VIA45} {
    odb::dbSBox_create [dict get $wires $rail_net] [$tech findVia $via] $x $y STRIPE
  }

  # Run the M5 strap past the via's landing at the die edges. The straps end on the outer rail, and
  # a landing that stands out past a strap's end makes a bend that the deck forbids (M5.AUX.3).
  if {$y == round($core_bottom * $dbu) || $y == round($core_top * $dbu)} {
    odb::dbSBox_create [dict get $wires $rail_net] $m5 [expr {$x - $half_strap}] [expr {$y - $landing}] \
      [expr {$x + $half_strap}] [expr {$y + $landing}] STRIPE
    incr edge_patches
  }
}
puts "Rail via stacks to M5 placed by script: [dict size $stacks], $edge_patches at the die edges with the strap run past them"

# Join the partitions' M5 supply pins from the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wlp_port
add_pdn_connect -grid partitions -layers {M5 M6}

# Join the SRAMs' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}
