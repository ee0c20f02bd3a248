# Crossbar slices at the banks

source [file join [file dirname [info script]] cone.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the band, the SRAMs and their write clock gates by bank
set banks {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^u_launch_buffer\.g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_write_gate\.icg$} [$inst getName] -> bank]} {
    dict set gates $bank $inst
  }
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
  } elseif {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}

# Move each bank's lane muxes, mask and address select, the cone of its write pins, into the pin
# channel of its pair, so that only the beat, the fill selects, the count and the two slot numbers
# cross the SRAM block from the west. Global placement left about half of these cells up to 20 um
# outside the channels (placed top of run top-signoff-5). The move follows global placement, since
# a placement region as narrow as a channel fails there: the placer counts the soft blockages of the
# port strips into every region's fixed area (GPL-0301). The detailed placer legalizes the cells
# where they land.
set halo [expr {round(0.54 * $dbu)}]
set spread 0.618
for {set pair 0} {$pair < [dict size $banks] / 2} {incr pair} {
  set left [dict get $banks [expr {2 * $pair}]]
  set right [dict get $banks [expr {2 * $pair + 1}]]
  set x0 [expr {[[$left getBBox] xMax] + $halo}]
  set x1 [expr {[[$right getBBox] xMin] - $halo}]
  set group [odb::dbGroup_create $block bank_pair$pair]

  # Seed the cone with the write gates and the drivers of the SRAMs' write pins
  set candidates {}
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    if {![dict exists $gates $bank]} {
      utl::error FLW 840 "bank_slices: no write clock gate for bank $bank"
    }
    set gate [dict get $gates $bank]
    $group addInst $gate
    lappend candidates {*}[cone_drivers $gate]
    foreach iterm [[dict get $banks $bank] getITerms] {
      if {[regexp {^(wdata_in|wmask_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            lappend candidates [$source getInst]
          }
        }
      }
    }
  }
  set cone [grow_cone $group $candidates [list $left $right]]

  # Spread the cells that lie outside over the channel's width
  set moved 0
  set phase 0.0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x < $x0 || $x + $width > $x1} {
      set phase [expr {fmod($phase + $spread, 1.0)}]
      set x [expr {$x0 + round($phase * ($x1 - $x0 - $width))}]
      incr moved
    }
    $inst setLocation $x $y
  }
  # and over the band's height, in their order from south to north. Kept at the height where global
  # placement left them, pair 0's slices packed to 60 to 74% of the channel's area from 92 to 118 um
  # and pair 1's to 73 to 77% from 90 to 96 um, under the most of the detailed router's
  # violations, while the channel's north end stood at 13 to 34% (global route of run top-band-6).
  spread_by_rank [$group getInsts] $band_bottom $band_top
  puts [format "Bank slices: pair %d, %d cells (%.1f um2), %d moved into x %.3f to %.3f um" $pair \
    [expr {$cone + 2}] [group_area $group] $moved [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
  odb::dbGroup_destroy $group
}
