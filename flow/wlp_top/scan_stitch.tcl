# Top scan chain stitching

set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# The partitions own the low scan bits, so the top's chains start at SCAN_CHAIN_FIRST
set first_chain $::env(SCAN_CHAIN_FIRST)

# The first stage of wlp_sync and wlp_reset_sync is a register named stage1. A chain must not end
# there, because the crossing check allows that stage to feed only the second stage.
set first_stage {(^|\.)stage1(\[[0-9]+\])?($|\$)}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 821 "no port $name"
  }
  return [$bterm getNet]
}

proc single_buffer_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Sort by the anchor of each flop, which is its own place, or the centre of its clock leaf once the
# tree is built. Flops that share an anchor stay together in the order of their own places.
proc anchor_of {inst} {
  if {[dict exists $::scan_anchors $inst]} {
    return [dict get $::scan_anchors $inst]
  }
  return [concat [$inst getLocation] 0]
}

# Order flops up one half of a strip and down the other, in bands of rows, so both ends stay near the pins
proc serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [anchor_of $inst] x y group
    set row [expr {int($y / $band)}]
    set sign [expr {$row % 2 ? -1 : 1}]
    lappend keyed [list $row [expr {$sign * $x}] $group [expr {$sign * [lindex [$inst getLocation] 0]}] $inst]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  if {![dict size $::scan_anchors]} {
    return [lmap item $keyed { lindex $item 4 }]
  }

  # Walk each leaf from the flop nearest to the end of the chain so far
  set order {}
  set group ""
  set members {}
  foreach item [concat $keyed [list {{} {} end}]] {
    if {[lindex $item 2] ne $group && [llength $members]} {
      lappend order {*}[nearest_first $members [lindex $order end]]
      set members {}
    }
    set group [lindex $item 2]
    lappend members [lindex $item 4]
  }
  return $order
}

proc nearest_first {flops previous} {
  set order {}
  if {$previous eq ""} {
    set previous [lindex $flops 0]
  }
  lassign [$previous getLocation] x0 y0
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set flops [lreplace $flops $best $best]
    lassign [$inst getLocation] x0 y0
  }
  return $order
}

proc split_by_x {flops parts} {
  set keyed [lmap inst $flops { list [lindex [anchor_of $inst] 0] [lindex [$inst getLocation] 0] $inst }]
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set count [llength $keyed]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lmap item [lrange $keyed $first $last] { lindex $item 2 }]
  }
  return $groups
}

# Sort the scan flops into clock domains
set domain_of {}
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain_of $inst]} {
      utl::error FLW 822 "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
    }
    dict set domain_of $inst $clock
    dict lappend members $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    utl::error FLW 823 "[$inst getName] is in no scan domain of SCAN_CHAIN_CLOCKS"
  }
}

# Anchor each flop at the centre of its clock leaf when asked to after the tree is built. Flops of one
# leaf then follow each other in the chain, and a shift path joins two leaves only where the chain
# moves on to the next cluster, which keeps the skew of the tree out of most shift hold paths.
set ::scan_anchors {}
if {[info exists ::scan_group_by_leaf] && $::scan_group_by_leaf} {
  set leaves {}
  dict for {inst clock} $domain_of {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set group 0
  dict for {net flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    incr group
    foreach inst $flops {
      dict set ::scan_anchors $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
    }
  }
  puts "Scan anchors: [dict size $leaves] clock leaves"
}

# Cut each domain into strips of equal count, one chain each, ordered in bands of eight rows
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all $chain_clocks $clock]
  set strips [split_by_x [dict get $members $clock] [llength $indices]]
  foreach index $indices strip $strips {
    lassign [split_by_x $strip 2] left right
    set order [concat [serpentine $left $band increasing] [serpentine $right $band decreasing]]
    set last [lindex $order end]
    if {[regexp $first_stage [$last getName]]} {
      set position [lindex [lsearch -all -regexp -not [lmap inst $order { $inst getName }] $first_stage] end]
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }
    dict set chains $index $order
  }
}

# Take out the hop buffers of an earlier stitch, joining their loads back to their inputs, since the
# chains are stitched again after the tree
set removed_hops 0
foreach inst [$block getInsts] {
  if {![string match scan_hop_* [$inst getName]]} {
    continue
  }
  set source_net [[$inst findITerm A] getNet]
  set hop_net [[$inst findITerm Y] getNet]
  foreach iterm [$hop_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $hop_net
  incr removed_hops
}
if {$removed_hops} {
  puts "Scan hops: $removed_hops hop buffers of the earlier stitch taken out"
}

# Hops longer than this get a buffer of their own
set hop_limit [expr {30 * [$block getDbUnitsPerMicron]}]
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$hop_master eq "NULL"} {
  utl::error FLW 826 "no BUFx2_ASAP7_75t_R for the scan hop buffers"
}

# Stitch each chain from its scan_in port to its scan_out port
foreach position [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $position]
  set index [expr {$first_chain + $position}]

  # Step past an input buffer on scan_in
  set shift_net [net_of_port $block "scan_in\[$index\]"]
  while {[set buffer [single_buffer_load $shift_net]] ne ""} {
    set shift_net [[$buffer findITerm Y] getNet]
  }

  # Link each flop's SI to the QN before it. Where the next flop lies far away, a buffer beside the
  # flop drives the hop, so that the flop's functional output does not carry that wire: one launch
  # register's output carried 130 um of wire to the next flop's SI and missed its 330 ps to the
  # launch port by 36 ps after the tree (trial after run top-route-4).
  set length 0
  set leaf_changes 0
  set hop_buffers 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $hop_limit} {
        set name "scan_hop_${index}_$hop_buffers"
        set buffer [odb::dbInst_create $block $hop_master $name]
        set hop_net [odb::dbNet_create $block ${name}_net]
        $buffer setLocation $x0 $y0
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $shift_net
        [$buffer findITerm Y] connect $hop_net
        set shift_net $hop_net
        incr hop_buffers
      }
    }
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr leaf_changes
      }
    }
    set previous $inst
  }

  # Step back past an output buffer on scan_out, then take its input off the tie cell
  set out_net [net_of_port $block "scan_out\[$index\]"]
  set sink [$block findBTerm "scan_out\[$index\]"]
  while {[set driver [driver_of $out_net]] ne ""} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sink [$inst findITerm A]
      set out_net [$sink getNet]
    } elseif {[regexp {^(TIE|SDFH)} [[$inst getMaster] getName]]} {
      break
    } else {
      utl::error FLW 824 "scan_out\[$index\] is driven by [$inst getName], not by a tie cell or a scan flop"
    }
  }
  $sink disconnect
  $sink connect $shift_net
  set tie [driver_of $out_net]
  if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$out_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $out_net
  }

  set dbu [$block getDbUnitsPerMicron]
  puts [format "Scan chain %d: %s, %d flops, %.0f um between flops, %d changes of clock net, %d hop buffers, ends on %s" \
    $index [lindex $chain_clocks $position] [llength $order] [expr {double($length) / $dbu}] $leaf_changes \
    $hop_buffers [[lindex $order end] getName]]
}

# Put the placer's port buffers on the supply nets
global_connect
