# Before the global route stage: the layer reserve, the partitions' M6 as the router's to use, and the
# platform's incremental routes allowed to end with the congestion that the main route leaves

source [file join [file dirname [info script]] fastroute.tcl]

# The global router counts only about half of M6's tracks over a macro whose obstructions end at M5:
# each partition took 102,950 of M6's 1,808,237 track edges (a partition spans about 205,000), though
# its abstract has nothing on M6, and with the master's type set to CORE the router counted M6 over
# the partitions in full while still blocking M1 to M5 (trials on the tree of run top-band-6). The
# plan routes the band's through-traffic past the SRAM block on M6 over the partitions, and the
# detailed router sees those tracks free but for the supply straps; with the halved count the global
# route left 718 overflows over the SRAM block and the ready queue after 20 minutes, and the
# detailed route stood at 63,779 violations after its third pass. With M6 counted in full the same
# tree's main route ended at 23 overflows in 2 minutes (trial). The main route therefore runs with
# the partitions' master typed CORE, and the type goes back to BLOCK as soon as the route is built,
# so that nothing after it, and no database, sees the change.
proc global_route_partitions_open {script} {
  set master [[ord::get_db] findMaster wlp_port]
  if {$master eq "NULL"} {
    utl::error FLW 960 "global route: no wlp_port master to open M6 over"
  }
  $master setType CORE
  set failed [catch {uplevel 1 $script} message options]
  $master setType BLOCK
  if {[$master getType] ne "BLOCK"} {
    utl::error FLW 961 "global route: wlp_port's master type was not restored"
  }
  return -options $options $message
}

# The stage's main route takes -allow_congestion from GLOBAL_ROUTE_ARGS, but its incremental routes
# are called without it, so they stop on the overflow that the main route was allowed to leave
# (GRT-0116, run top-band-6). Pass the flag to every incremental route of this session.
if {[info commands global_route_platform] eq ""} {
  rename global_route global_route_platform
  proc global_route {args} {
    if {"-start_incremental" in $args} {
      return [global_route_platform {*}$args]
    }
    if {"-end_incremental" in $args} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
      return [global_route_platform {*}$args]
    }
    return [global_route_partitions_open [list global_route_platform {*}$args]]
  }
}

# The port strips' M5 straps. In the south strip the first M6 pair of the regular phase lies on the
# strip's top edge, and the strip's M5 VSS straps rose to it beside the partitions' batch pins: the
# router left 69 violations there, M5 spacing and shorts at the straps' ends and M6 spacing between
# the pair's straps (run main-signoff-1). The strip's rails reach M6 through the strip's own pair,
# and the pair on the edge reaches M7 over the partitions, so the vias from the strip's M5 straps
# to any M6 strap that runs on past the strip go, and each such M5 strap ends at its last via.
# Moving the pairs' phase instead moved the east pins and tipped the global placer over (see
# QUEUE_DENSITY in config.mk). The floorplan and placement do not see this change.
proc strip_straps_cut {} {
  set block [ord::get_db_block]
  if {[odb::dbBoolProperty_find $block strip_straps_cut] ne "NULL"} {
    puts "global route: the port strips' M5 straps are already cut"
    return
  }
  set tech [[ord::get_db] getTech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set core [$block getCoreArea]
  set south_top [$core yMax]
  set north_bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wlp_port"} {
      set box [$inst getBBox]
      set south_top [expr {min($south_top, [$box yMin])}]
      set north_bottom [expr {max($north_bottom, [$box yMax])}]
    }
  }
  set strips [list [list [$core yMin] $south_top] [list $north_bottom [$core yMax]]]
  set removed 0
  set cut 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      # M6 straps that run on past a strip, and the strip's M5 straps and vias
      set long_m6 {}
      set m5_boxes {}
      set vias {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } elseif {[$box getTechLayer] eq $m6} {
          foreach strip $strips {
            lassign $strip low high
            if {[$box yMin] < $high && [$box yMax] > $low && ([$box yMin] < $low || [$box yMax] > $high)} {
              lappend long_m6 $box
            }
          }
        } elseif {[$box getTechLayer] eq $m5} {
          foreach strip $strips {
            lassign $strip low high
            if {[$box yMin] >= $low && [$box yMax] <= $high} {
              lappend m5_boxes [list $box $low $high]
            }
          }
        }
      }
      foreach item $m5_boxes {
        lassign $item strap low high
        set kept_top ""
        set kept_bottom ""
        foreach via $vias {
          if {[$via xMin] < [$strap xMin] || [$via xMax] > [$strap xMax] ||
              [$via yMin] < [$strap yMin] || [$via yMax] > [$strap yMax]} {
            continue
          }
          set via_master [$via getTechVia]
          if {$via_master eq "NULL"} {
            set via_master [$via getBlockVia]
          }
          set onto_long 0
          if {[$via_master getTopLayer] eq $m6} {
            foreach m6_box $long_m6 {
              if {[$via yMin] < [$m6_box yMax] && [$via yMax] > [$m6_box yMin]} {
                set onto_long 1
              }
            }
          }
          if {$onto_long} {
            odb::dbSBox_destroy $via
            incr removed
          } else {
            set kept_top [expr {$kept_top eq "" ? [$via yMax] : max($kept_top, [$via yMax])}]
            set kept_bottom [expr {$kept_bottom eq "" ? [$via yMin] : min($kept_bottom, [$via yMin])}]
          }
        }
        if {$kept_top ne "" && ($kept_top < [$strap yMax] || $kept_bottom > [$strap yMin])} {
          odb::dbSBox_create $swire $m5 [$strap xMin] [expr {max($kept_bottom, [$strap yMin])}] \
            [$strap xMax] [expr {min($kept_top, [$strap yMax])}] [$strap getWireShapeType]
          odb::dbSBox_destroy $strap
          incr cut
        }
      }
    }
  }
  if {$removed == 0} {
    utl::error FLW 963 "global route: no port strip via onto a long M6 strap found"
  }
  odb::dbBoolProperty_create $block strip_straps_cut 1
  puts "global route: $removed port strip vias to M6 straps beyond the strips removed, $cut M5 straps cut to their last via"
}
strip_straps_cut

# Check that the clock trunk carries its rule from the tree's stage
set trunk_count 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr trunk_count
  }
}
if {$trunk_count == 0} {
  utl::error FLW 962 "global route: no net carries the clock trunk's rule"
}
puts "global route: $trunk_count clock trunk nets on the rule clock_trunk"
