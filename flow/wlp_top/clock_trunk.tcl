# core_clk trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx24_ASAP7_75t_L
set column_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
foreach cell [list $trunk_cell $column_cell $tap_cell] {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    utl::error FLW 930 "clock_trunk: no $cell in the libraries"
  }
}

# Find the root and its sinks
set root [$block findInst u_core_clock_mux.root_mux]
if {$root eq "NULL"} {
  utl::error FLW 931 "clock_trunk: no clock root cell u_core_clock_mux.root_mux"
}
set root_net [[$root findITerm Y] getNet]
set partition_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] == 0 || [llength $register_pins] == 0} {
  utl::error FLW 932 "clock_trunk: [$root_net getName] drives [llength $partition_pins] partition pins and [llength $register_pins] registers"
}
puts "clock_trunk: [$root_net getName] drives [llength $partition_pins] partition pins, [llength $gate_pins] clock gates and [llength $register_pins] registers"

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the band between the two rows of partitions
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band_low [$die yMin]
set band_high [$die yMax]
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set trunk_y [expr {($band_low + $band_high) / 2}]
puts [format "clock_trunk: band from y %.2f to %.2f um, trunk at y %.2f um" \
  [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] [expr {double($trunk_y) / $dbu}]]

# Group the partition pins into columns, one for each facing pair
set columns {}
foreach iterm [lsort -command {apply {{a b} {
  expr {[lindex [pin_center $a] 0] - [lindex [pin_center $b] 0]}
}}} $partition_pins] {
  set x [lindex [pin_center $iterm] 0]
  if {[llength $columns] > 0 && abs($x - [lindex $columns end 0]) < 5 * $dbu} {
    lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
  } else {
    lappend columns [list $x [list $iterm]]
  }
}
puts "clock_trunk: [llength $columns] columns of partition pins"

# Keep trunk cells off the macros. A point inside a macro moves to the nearer of its upper and
# lower edges, where the rows above and below the SRAM block are.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set ::clock_trunk_macros $macro_boxes
set clearance [expr {round(0.5 * $dbu)}]
proc free_point {x y height} {
  set clearance [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $::clock_trunk_macros {
    if {$x >= [$box xMin] - $clearance && $x <= [$box xMax] + $clearance &&
        $y >= [$box yMin] - $clearance - $height && $y <= [$box yMax] + $clearance} {
      set below [expr {[$box yMin] - $clearance - $height}]
      set above [expr {[$box yMax] + $clearance}]
      if {$y - $below < $above - $y} {
        set y $below
      } else {
        set y $above
      }
    }
  }
  list $x $y
}

# Place one clock buffer between two nets
proc clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [free_point [expr {$x - [$master getWidth] / 2}] $y [$master getHeight]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Move sinks from one net to another
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Center of a set of pins
proc pins_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Drive the trunk from a buffer beside the root cell
lassign [$root getLocation] root_x root_y
set root_x [expr {$root_x + [[$root getMaster] getWidth] + 2 * $clearance}]
set trunk_net [clock_buffer clock_trunk_root $trunk_cell $root_net $root_x $root_y]
set trunk_nets [list [$trunk_net getName]]

# Split the trunk in halves down to one column, on equal wire lengths at every level
proc trunk_node {net xs first last y level cells} {
  lassign $cells node_cell column_cell
  if {$first == $last} {
    set column_net [clock_buffer clock_trunk_column_$first $column_cell $net [lindex $xs $first] $y]
    return [list [$column_net getName]]
  }
  set x [expr {([lindex $xs $first] + [lindex $xs $last]) / 2}]
  set node_net [clock_buffer clock_trunk_${level}_$first $node_cell $net $x $y]
  set half [expr {($first + $last) / 2}]
  concat [list [$node_net getName]] \
    [trunk_node $node_net $xs $first $half $y [expr {$level + 1}] $cells] \
    [trunk_node $node_net $xs [expr {$half + 1}] $last $y [expr {$level + 1}] $cells]
}
set column_xs [lmap column $columns { lindex $column 0 }]
lappend trunk_nets {*}[trunk_node $trunk_net $column_xs 0 [expr {[llength $columns] - 1}] $trunk_y 0 \
  [list $trunk_cell $column_cell]]

# Hang each column's partition pins on a tap of their own, and the other sinks on taps of the
# nearest column. The clock gates' taps start two levels up the trunk, since the gate and the tree
# below it take longer than a leaf; the balance after the tree evens out the rest. With one level
# the register mean came to 427 ps at SS, against 394 ps with two (trials on the placed top of run
# top-signoff-5).
set gate_tap_rise 2
proc nearest_column {iterm column_xs} {
  set x [lindex [pin_center $iterm] 0]
  set best 0
  for {set i 1} {$i < [llength $column_xs]} {incr i} {
    if {abs($x - [lindex $column_xs $i]) < abs($x - [lindex $column_xs $best])} {
      set best $i
    }
  }
  return $best
}
set tap_nets {}
for {set i 0} {$i < [llength $columns]} {incr i} {
  set column [$block findInst clock_trunk_column_$i]
  set column_net [[$column findITerm Y] getNet]
  set partitions [lindex $columns $i 1]
  lassign [pins_center $partitions] x y
  set partition_net [clock_buffer clock_tap_partition_$i $tap_cell $column_net $x $trunk_y]
  move_sinks $partitions $partition_net
  lappend trunk_nets [$partition_net getName]
  foreach kind {register gate} {
    set sinks [lmap iterm [set ${kind}_pins] {
      if {[nearest_column $iterm $column_xs] == $i} { set iterm } else { continue }
    }]
    if {[llength $sinks] == 0} {
      continue
    }
    set parent $column_net
    if {$kind eq "gate"} {
      set parent [[$column findITerm A] getNet]
      for {set level 1} {$level < $gate_tap_rise} {incr level} {
        set driver [[$parent getFirstOutput] getInst]
        if {![string match clock_trunk_* [$driver getName]] || [$driver getName] eq "clock_trunk_root"} {
          break
        }
        set parent [[$driver findITerm A] getNet]
      }
    }
    lassign [pins_center $sinks] x y
    set tap_net [clock_buffer clock_tap_${kind}_$i $tap_cell $parent $x $y]
    move_sinks $sinks $tap_net
    lappend tap_nets [$tap_net getName]
    puts "clock_trunk: column $i [string map {register registers gate {clock gates}} $kind]: [llength $sinks] on [$tap_net getName]"
  }
}
global_connect

# Give the trunk wide, spaced wires: double spacing, and 0.12 um on M4 and M5 and 0.16 um on M6 and
# M7, five times each layer's minimum and the first wide widths in the technology's width table.
# Doubled widths are even multiples of the minimum, which the kit's deck forbids (M4.W.3 to
# M7.W.3), and the landings of the vias bent where they met them (M4.AUX.3 to M6.AUX.3). The rule
# is set here, ahead of the tree's repairs, so that every estimate after it times the trunk at the
# width that it is routed with: with doubled widths up to the global route, the routed core_clk
# mean came 44 ps after the estimate (435.0 against 391.1 ps at SS, run main-signoff-2).
# The partitions' taps keep the default rule, because a wide M5 wire that meets a partition's
# 0.024 um clock pin breaks the deck's rules there.
create_ndr -name clock_trunk -spacing {*2} -width {M4:M5 0.12 M6:M7 0.16}
foreach name $trunk_nets {
  if {![string match clock_tap_partition_* $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# List the nets that need a tree: the taps and every gated net with more than one sink
set gated_nets {}
foreach iterm $gate_pins {
  set gated [[[$iterm getInst] findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks 0
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks > 1} {
    lappend gated_nets [$gated getName]
  }
}

# Build the cfg_clk tree from its root
set cfg_root [$block findInst u_cfg_clock_mux.root_mux]
if {$cfg_root eq "NULL"} {
  utl::error FLW 933 "clock_trunk: no clock root cell u_cfg_clock_mux.root_mux"
}
set cfg_net [[$cfg_root findITerm Y] getNet]

# Hand the tree builder only the nets below the trunk. Without -clk_nets it buffers the trunk again,
# and a gated net left off the list gets no tree at all.
set tree_nets [concat $tap_nets $gated_nets [list [$cfg_net getName]]]
if {![info exists ::env(CTS_ARGS)]} {
  utl::error FLW 934 "clock_trunk: CTS_ARGS is not set"
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "clock_trunk: [llength $trunk_nets] trunk nets, trees on [llength $tap_nets] taps, [llength $gated_nets] gated nets and [$cfg_net getName]"
