# Floorplan and scan checks

set level $::env(DESIGN_NAME)
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL: $what"
}

# Floorplan and scan targets of each level
set targets {
  wlp_port {
    utilization 52
    tolerance 2.0
    chains {se_clk se_clk core_clk core_clk}
    sides {
      top {batch_* se_clk se_rst_n scan_clk}
      bottom {beat_* ctl_* core_* test_mode scan_en scan_in* scan_out*}
    }
    outer {se_clk top}
  }
}
if {![dict exists $targets $level]} {
  utl::error FLW 831 "no floorplan targets for $level"
}
set target [dict get $targets $level]

# Take the routing layers from the level's limits
set limits [file join [file dirname $::env(SDC_FILE)] .. .. signoff $level.limits.toml]
set file [open $limits]
set text [read $file]
close $file
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer

# Load the design and its functional clocks
puts "check_floorplan: $level $::env(CHECK_ODB)"
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Check the flow settings against the targets
if {$::env(CORE_UTILIZATION) != [dict get $target utilization]} {
  fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is [dict get $target utilization]"
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
if {$::env(SCAN_CHAIN_CLOCKS) ne [dict get $target chains]} {
  fail "SCAN_CHAIN_CLOCKS is {$::env(SCAN_CHAIN_CLOCKS)}, the target is {[dict get $target chains]}"
}

# Check utilization: cells, taps and macros over the core. Placement comes before the tree and the
# repairs, so the cells count with the growth that the outline allows for them.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth [expr {1.0 + $::env(LAYOUT_GROWTH_PCT) / 100.0}]
set placed [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
set utilization [expr {100.0 * ($cell_area * $growth + $fixed_area) / $core_area}]
puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%% placed, %.1f%% with %s%% growth" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $placed $utilization \
  $::env(LAYOUT_GROWTH_PCT)]
if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} {
  fail [format "utilization %.1f%% is outside %s%% +/- %s" $utilization [dict get $target utilization] [dict get $target tolerance]]
}

# Check macros: orientation and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    fail "macro [$macro getName] is turned to [$macro getOrient]; a FinFET macro keeps the row orientation"
  }
  set halo [$macro getHalo]
  set box [$macro getBBox]
  if {$halo ne "NULL"} {
    set keepout [odb::newSetFromRect [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    foreach inst [$block getInsts] {
      set class [[$inst getMaster] getType]
      if {$inst eq $macro || $class eq "BLOCK" || [string match *WELLTAP* $class]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] + [$halo xMax] && [$cell xMax] > [$box xMin] - [$halo xMin] &&
          [$cell yMin] < [$box yMax] + [$halo yMax] && [$cell yMax] > [$box yMin] - [$halo yMin]} {
        fail "cell [$inst getName] lies in the halo of [$macro getName]"
        break
      }
    }
  }
}
puts "check_floorplan: [llength $macros] macros"

# Check pins: side, layer, and clear of the supply straps on their layer
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set clearance [expr {round(0.048 * $dbu)}]
set sided 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "pin $name has no side in the targets"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set found [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" :
        [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
      if {$found ne $side} {
        fail "pin $name is on the $found edge, its side is $side"
      }
      if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        fail "pin $name is on $layer, above $top_layer"
      }
      if {[dict exists $straps $layer]} {
        foreach strap [dict get $straps $layer] {
          lassign $strap x0 y0 x1 y1
          if {[$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance &&
              [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
            fail "pin $name lies within [expr {double($clearance) / $dbu}] um of a supply strap on $layer"
            break
          }
        }
      }
    }
  }
  incr sided
}
puts "check_floorplan: $sided pins on their sides"

# Check the supply grid: nothing above the supply limit, and block pins on that layer
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach layer [dict keys $straps] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $supply_level} {
    fail "supply shapes on $layer, above $top_supply_layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap bpin [$bterm getBPins] { [[lindex [$bpin getBoxes] 0] getTechLayer] getName }]]
    if {$layers ne [list $top_supply_layer]} {
      fail "supply pin [$bterm getName] is on {$layers}, not on $top_supply_layer"
    }
  }
}

# Check that the domain with the outer pins sits on the outer side
lassign [dict get $target outer] outer_clock outer_edge
set flops [all_registers -clock [get_clocks $outer_clock] -edge_triggered]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set sum 0.0
foreach cell $flops {
  set sum [expr {$sum + [lindex [[sta::sta_to_db_inst $cell] getLocation] 1]}]
}
set mean [expr {$sum / max(1, [llength $flops])}]
puts [format "check_floorplan: %d %s flops, mean height %.1f um in a core of %.1f um" [llength $flops] $outer_clock \
  [expr {($mean - [$core yMin]) / $dbu}] [expr {[$core dy] / double($dbu)}]]
if {($outer_edge eq "top") != ($mean > $middle)} {
  fail "the $outer_clock domain does not lie on the $outer_edge side"
}

# Find what a net shifts into: the next flop's SI or the chain's scan_out, past buffers and inverters
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc shifts_into {net out_name} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return out
      }
    }
    foreach iterm [next_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set next [shifts_into $net "scan_out\[$index\]"]] ne ""} {
    if {$next eq "out"} {
      return [list $flops 1]
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > [llength [$block getInsts]]} {
      break
    }
  }
  return [list $flops 0]
}

# Check the scan chains, once they are stitched
set chain_clocks [dict get $target chains]
set stitched 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [next_loads [$bterm getNet]]]} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "check_floorplan: scan chains are not stitched yet, so they were not checked"
} else {
  set on_chain {}
  foreach clock [lsort -unique $chain_clocks] {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      dict set domain_of [sta::sta_to_db_inst $cell] $clock
    }
  }
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock [lindex $chain_clocks $index]
    lassign [trace_chain $block $index] flops complete
    if {!$complete} {
      fail "scan chain $index does not reach scan_out\[$index\]"
    }
    foreach inst $flops {
      if {[dict exists $on_chain $inst]} {
        fail "[$inst getName] is on chains [dict get $on_chain $inst] and $index"
      }
      dict set on_chain $inst $index
      if {![dict exists $domain_of $inst] || [dict get $domain_of $inst] ne $clock} {
        fail "scan chain $index ($clock) holds [$inst getName] of another domain"
        break
      }
    }
    if {[llength $flops] && [regexp {(^|\.)stage1(\[[0-9]+\])?($|\$)} [[lindex $flops end] getName]]} {
      fail "scan chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    puts "check_floorplan: scan chain $index, $clock, [llength $flops] flops"
  }
  set missing {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
      lappend missing [$inst getName]
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] scan flops are on no chain, such as [lrange $missing 0 2]"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAILED, [llength $failures] problems"
  exit 1
}
puts "check_floorplan: passed"
