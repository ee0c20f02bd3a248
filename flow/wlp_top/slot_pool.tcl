# Slot pool compaction

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wlp_port"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set band_bottom [$box yMax]
    } else {
      set band_top [$box yMin]
    }
  }
}

proc slot_pool_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential] && [$inst getGroup] eq "NULL"}
}

# Walk the combinational cells from a set of instances, forward through their outputs or back
# through their inputs, until registers, macros and ports
proc slot_pool_walk {start direction} {
  set seen [dict create]
  set front $start
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {[slot_pool_logic $cell] && ![dict exists $seen $cell]} {
            dict set seen $cell 1
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return $seen
}

# Collect the pool's registers, and the logic on the paths from its free map and next slot back to
# its registers: the free-slot search, the next-slot select and the free-map update. Global
# placement spread the pool's 144 registers from x 0 to 207 um, the free-slot bits by the contexts
# that read the count and the next-slot registers in pair 0's channel by the bank slices that read
# them, so the next-slot loop crossed the ready queue's region and missed setup by 383 ps (run
# top-band-2). The free-slot count feeds the coalescer's take, so paths from it are left out.
set pool_registers {}
set pool_sources {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_slot_pool.* $name]} {
    lappend pool_registers $inst
    if {![string match u_slot_pool.free_slots* $name]} {
      lappend pool_sources $inst
    }
  }
}
if {[llength $pool_registers] == 0} {
  utl::error FLW 850 "slot_pool: no u_slot_pool registers"
}
set pool_forward [slot_pool_walk $pool_sources forward]
set pool_backward [slot_pool_walk $pool_sources backward]
set pool_cells $pool_registers
dict for {inst value} $pool_forward {
  if {[dict exists $pool_backward $inst]} {
    lappend pool_cells $inst
  }
}
set pool_member [dict create]
foreach inst $pool_cells {
  dict set pool_member $inst 1
}

# Add the two levels in front of the pool that feed nothing else: the next-slot select, which also
# reads the returned slot, and the free-map update, which also reads the take and return strobes.
# Left behind, the select stood 100 um from its register (run top-band-4, first placement).
for {set level 0} {$level < 2} {incr level} {
  set added {}
  foreach inst $pool_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $pool_member $cell] || ![slot_pool_logic $cell]} {
        continue
      }
      set exclusive 1
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $pool_member [$load getInst]]} {
            set exclusive 0
          }
        }
      }
      if {$exclusive} {
        dict set pool_member $cell 1
        lappend added $cell
      }
    }
  }
  lappend pool_cells {*}$added
}

# Centre the pool on the median of the cells it connects to, leaving out the reset and scan nets
set xs {}
set ys {}
set area 0.0
foreach inst $pool_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach inst $pool_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $pool_member [$other getInst]]} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
}
set count [llength $xs]
set centre_x [lindex [lsort -integer $xs] [expr {$count / 2}]]
set centre_y [lindex [lsort -integer $ys] [expr {$count / 2}]]

# Pack the pool into a square at its own density, keeping the placer's order of its cells in each
# axis, and west of the ready queue's region. Packed at 0.60 in the middle of that region, where the
# median had put it, the pool and the queue overflowed global routing by 1,545 at x 120 to 140 um
# after 15 rounds (run top-band-4). The detailed placer legalizes the cells where they land.
set side [expr {round(sqrt($area / $::env(SLOT_POOL_DENSITY)) * $dbu)}]
set queue [$block findRegion ready_queue]
if {$queue ne "NULL"} {
  set queue_west [tcl::mathfunc::min {*}[lmap box [$queue getBoundaries] {$box xMin}]]
  set centre_x [expr {min($centre_x, $queue_west - round(0.54 * $dbu) - $side / 2)}]
}
set x0 [expr {$centre_x - $side / 2}]
set y0 [expr {min(max($centre_y - $side / 2, $band_bottom), $band_top - $side)}]
set total [llength $pool_cells]
set pool_column [dict create]
set rank 0
foreach entry [lsort -integer -index 1 [lmap inst $pool_cells {list $inst [lindex [$inst getLocation] 0]}]] {
  dict set pool_column [lindex $entry 0] [expr {$x0 + $rank * $side / $total}]
  incr rank
}
set rank 0
foreach entry [lsort -integer -index 1 [lmap inst $pool_cells {list $inst [lindex [$inst getLocation] 1]}]] {
  set inst [lindex $entry 0]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [dict get $pool_column $inst] [expr {min($y0 + $rank * $side / $total, $band_top - $height)}]
  incr rank
}
# Keep the pool's cells out of the bank slices' cones
set pool_group [odb::dbGroup_create $block slot_pool]
foreach inst $pool_cells {
  $pool_group addInst $inst
}
puts [format "Slot pool: %d registers and %d cells of logic (%.1f um2) packed into %.1f um square at x %.3f, y %.3f um" \
  [llength $pool_registers] [expr {$total - [llength $pool_registers]}] $area [expr {$side / double($dbu)}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
