# Ready queue registers as an array: a placement trial, not part of the flow
#
# Run as the platform flow's "run" target on the top's work folder (RUN_SCRIPT set to this file):
# it reads the top's 3_3_place_gp.odb, arranges the queue's registers, places the queue's other
# cells again, writes $TRIAL_ODB and prints the half-perimeter of the nets with two or more pins
# in the queue's region, by kind; with TRIAL_BASE set it measures the placement as it stands and
# moves nothing. Trial of run top-queue-1.
#
# Global placement lays the ready queue out in bands by bit, each bit's 128 registers across the
# whole queue beside its read mux and write data, but it leaves each entry's registers anywhere
# along those bands: an entry's 25 registers spanned about 65 by 37 um (placed top of run
# top-band-7), so that its gated clock, its read select and its write select each cross the queue,
# 128 times over. The trial stands the registers as in a register file: each bit takes a band of
# rows across the queue's region, from south to north, with its registers on every other row,
# and each entry takes the same column in every band, so that its clock, read select and write
# select run north and south along one column. Each entry's clock gate stands on its column in
# the middle band. With the registers and gates held, the placer's incremental mode places the
# queue's other cells again from the centre of their neighbours.
#
# Result (run top-queue-1, on the placed top of run top-band-7): the entries' clock nets came to
# 5,253 um against 12,676 um, but the queue's other logic to 145,735 um against 20,745 um and its
# buffer nets to 46,219 um against 26,557 um, since synthesis pairs the entries in each bit's read
# mux in its own order (bit 0 pairs entry 0 with entry 99, entry 1 with 75, entry 5 with 105),
# which no one column an entry can follow. Not taken into the flow. A variant that put each entry
# on a tile of its own brought the clock nets to 968 um and the queue's nets to about 268,000 um.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# Half-perimeter of the nets with two or more pins in the queue's region, by kind
proc queue_nets {x0 y0 x1 y1} {
  set totals [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set xs {}
    set ys {}
    set inside 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr inside
      }
    }
    if {$inside < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set name [$net getName]
    if {[string match *entry_clk* $name]} {
      set kind entry_clock
    } elseif {[string match *write_select* $name]} {
      set kind write_select
    } elseif {[string match clk* $name] || [string match *clock* $name]} {
      set kind other_clock
    } elseif {[regexp {^net[0-9]+$} $name]} {
      set kind buffer
    } elseif {[string match scan_* $name]} {
      set kind scan
    } else {
      set kind logic
    }
    dict incr totals $kind [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {kind total} $totals {
    puts [format "queue_array_trial: %-14s %9.0f um" $kind [expr {double($total) / $dbu}]]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bit_regs [dict create]
set entry_gates [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_ready_queue\.g_entry\\?\[([0-9]+)\\?\]\.entry_data\\?\[([0-9]+)\\?\]} $name -> entry bit]} {
    dict lappend bit_regs $bit [list $entry $inst]
  } elseif {[regexp {^u_ready_queue\.g_entry\\?\[([0-9]+)\\?\]\.u_gate\.icg$} $name -> entry]} {
    dict set entry_gates $entry $inst
  }
}
set count [dict size $entry_gates]
set bits [lsort -integer [dict keys $bit_regs]]
if {$count == 0 || [llength $bits] == 0} {
  utl::error FLW 860 "queue_array_trial: [llength $bits] register bits, $count clock gates"
}
set entries [lsort -integer [dict keys $entry_gates]]
set reg_width 0
dict for {bit regs} $bit_regs {
  if {[llength $regs] != $count} {
    utl::error FLW 861 "queue_array_trial: bit $bit has [llength $regs] registers for $count entries"
  }
  foreach pair $regs {
    set reg_width [expr {max($reg_width, [[[lindex $pair 1] getMaster] getWidth])}]
  }
}

# The queue's region and its placement rows
set region [$block findRegion ready_queue]
if {$region eq "NULL"} {
  utl::error FLW 863 "queue_array_trial: no ready_queue region"
}
set boxes [$region getBoundaries]
if {[llength $boxes] != 1} {
  utl::error FLW 864 "queue_array_trial: the ready_queue region has [llength $boxes] boxes"
}
set box [lindex $boxes 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] region_x0 region_y0 region_x1 region_y1

# With TRIAL_BASE set, the placement as it stands is measured and nothing is moved
if {[info exists ::env(TRIAL_BASE)]} {
  queue_nets $region_x0 $region_y0 $region_x1 $region_y1
  exit
}
set row_list {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] <= $region_x0 && [$row_box xMax] >= $region_x1 &&
      [$row_box yMin] >= $region_y0 && [$row_box yMax] <= $region_y1} {
    lappend row_list [list [$row_box yMin] [$row getOrient] [[$row getSite] getWidth] [$row_box xMin]]
  }
}
set row_list [lsort -integer -index 0 $row_list]
set row_count [llength $row_list]
if {$row_count == 0} {
  utl::error FLW 865 "queue_array_trial: no placement row spans the ready_queue region"
}
lassign [lindex $row_list 0] - - site row_x0

# Register rows a bit, and registers a register row, spaced evenly across the region
set width [expr {$region_x1 - $region_x0}]
set rows_per_bit [expr {$row_count / [llength $bits]}]
set lanes [expr {($rows_per_bit + 1) / 2}]
set per_lane [expr {($count + $lanes - 1) / $lanes}]
set pitch [expr {($width / $per_lane) / $site * $site}]
if {$rows_per_bit < 1 || $pitch < $reg_width + $site} {
  utl::error FLW 866 "queue_array_trial: $count registers a bit do not fit $rows_per_bit rows of [expr {double($width) / $dbu}] um"
}
set x_start [expr {$row_x0 + (($region_x0 - $row_x0) + ($width - ($per_lane - 1) * $pitch - $reg_width) / 2) / $site * $site}]

# An entry's lane and column: lanes take the entries in a serpentine
proc entry_place {index per_lane} {
  set lane [expr {$index / $per_lane}]
  set column [expr {$index % $per_lane}]
  if {$lane % 2} {
    set column [expr {$per_lane - 1 - $column}]
  }
  return [list $lane $column]
}

set held {}
foreach bit $bits {
  set index [lsearch -exact $bits $bit]
  set first_row [expr {($index * $row_count) / [llength $bits]}]
  foreach pair [dict get $bit_regs $bit] {
    lassign $pair entry inst
    lassign [entry_place [lsearch -exact $entries $entry] $per_lane] lane column
    lassign [lindex $row_list [expr {$first_row + 2 * $lane}]] y orient
    $inst setOrient $orient
    $inst setLocation [expr {$x_start + $column * $pitch}] $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set middle_row [expr {(([llength $bits] / 2) * $row_count) / [llength $bits]}]
foreach entry $entries {
  set gate [dict get $entry_gates $entry]
  lassign [entry_place [lsearch -exact $entries $entry] $per_lane] lane column
  lassign [lindex $row_list [expr {min($row_count - 1, $middle_row + 2 * $lane + 1)}]] y orient
  $gate setOrient $orient
  $gate setLocation [expr {$x_start + $column * $pitch}] $y
  $gate setPlacementStatus FIRM
  lappend held $gate
}
puts [format "queue_array_trial: %d bits of %d entries, %d rows a bit, %d lanes of %d registers at a pitch of %.3f um" \
  [llength $bits] $count $rows_per_bit $lanes $per_lane [expr {double($pitch) / $dbu}]]

# Drop the queue's region and leave every other cell that stood in it without a place. The
# placer's incremental mode places those at the centre of their placed neighbours and then spreads
# the whole design again from there. It gave the same placement at the flow's density as at the
# queue's (QUEUE_DENSITY), and it diverged at its default step coefficient (GPL-0307). Left
# movable, the registers drifted back across the queue.
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $region_x0 && $x < $region_x1 && $y >= $region_y0 && $y < $region_y1} {
    $inst setPlacementStatus NONE
    incr released
  }
}
puts "queue_array_trial: $released other cells in the queue's region to be placed again"
global_placement -incremental -density $::env(QUEUE_DENSITY) -max_phi_coef 1.02 \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $::env(TRIAL_ODB)

queue_nets $region_x0 $region_y0 $region_x1 $region_y1
