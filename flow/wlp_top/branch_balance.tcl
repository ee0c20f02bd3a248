# Branch balance of core_clk

# The tree builder balances each tap and each gated net on its own, so the registers below a clock
# gate land later than the ungated ones by the gate's delay, and each tap by the depth of its own
# tree. Delay buffers go in at the slow corner, in three passes that each measure after every
# round: in front of each tap, to bring the taps' register means together; in front of each
# early branch (a clock gate or a leaf buffer), to bring it to the upper end of the spread; and in
# front of each partition pin, so that the partition's own registers land at the top's mean.
set balance_corner slow
set balance_cell BUFx2_ASAP7_75t_L
set balance_tolerance 8
set balance_rounds 8
set balance_quantile 0.8

# The SRAMs' write clocks aim later than the other branches. On the routed top the write gates'
# branches came 22 ps earlier than the placement estimate here, against 7 ps for the registers,
# and 370 of the 543 endpoints that missed setup at SS were SRAM write pins, by 22 ps at the
# median (run main-signoff-1). Their hold at FF had 48 ps or more at 95% of the pins there.
set sram_write_lead 20

# The input pin where a register's branch starts, walking up its clock path: the tap
# (clock_tap_*), or else the clock gate, or else the leaf buffer
proc branch_head {iterm level} {
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set inst $leaf
  while {1} {
    set master [[$inst getMaster] getName]
    if {$level eq "tap" && [string match clock_tap_* [$inst getName]]} {
      return "[$inst getName]/A"
    }
    if {$level eq "branch" && [string match ICG* $master]} {
      return "[$inst getName]/CLK"
    }
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {[$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  if {$level eq "tap"} {
    return ""
  }
  return "[$leaf getName]/A"
}

# Latencies at the balance corner, in ps, of the register clock pins and of the macro clock pins
# below clock gates (the SRAMs), which are sinks of the tree like the registers
proc sink_latencies {corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[dict exists $corners $corner]} {
      dict set found $pin [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    foreach iterm [$gated getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins [string map {\\ {}} [$iterm getName]]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times core_clk $corner]} {
          dict set found $pin [sta::time_sta_ui [dict get $times core_clk $corner]]
        }
      }
    }
  }
  return $found
}

# Mean latency and sink count of each branch
proc branch_means {latencies level} {
  set sums {}
  dict for {pin time} $latencies {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set key [branch_head $iterm $level]
    if {$key eq ""} {
      continue
    }
    lassign [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0 0}}] sum count
    dict set sums $key [list [expr {$sum + $time}] [expr {$count + 1}]]
  }
  dict map {key entry} $sums {
    lassign $entry sum count
    list [expr {$sum / $count}] $count
  }
}

# Delay one input pin by a buffer beside it. The buffer is made in the database and not by
# insert_buffer, since estimate_parasitics stopped with EST-0104 after a few rounds of the latter.
proc delay_input {pin name cell} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 941 "branch_balance: no pin $pin"
  }
  set net [$iterm getNet]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set name ${name}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Sink-weighted quantile of the branch means
proc branch_quantile {branches fraction} {
  set rows [lsort -real -index 0 [dict values $branches]]
  set total [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
  set seen 0
  foreach row $rows {
    incr seen [lindex $row 1]
    if {$seen >= $fraction * $total} {
      return [lindex $row 0]
    }
  }
  lindex $rows end 0
}

# Raise the branches of one level that lie under a fixed target. The first round puts one buffer
# in front of each early branch and measures what a buffer adds; later rounds put in as many as
# the remaining gap takes, so that no branch is pushed past the target by more than half a step.
proc raise_branches {level fraction} {
  upvar 1 balance_corner corner balance_cell cell balance_tolerance tolerance \
    balance_rounds rounds added added sram_write_lead lead
  set branches [branch_means [sink_latencies $corner] $level]
  set target [branch_quantile $branches $fraction]
  set step 0.0
  set steps {}
  for {set round 0} {$round < $rounds} {incr round} {
    set means [lmap row [dict values $branches] { lindex $row 0 }]
    puts [format "branch_balance: %s round %d, %d branches from %.1f to %.1f ps, target %.1f ps" \
      $level $round [dict size $branches] [tcl::mathfunc::min {*}$means] \
      [tcl::mathfunc::max {*}$means] $target]
    set raised {}
    set resized 0
    dict for {key value} $branches {
      set own [expr {[dict exists $steps $key] ? [dict get $steps $key] : $step}]
      set gap [expr {$target - [lindex $value 0]}]
      if {$level eq "branch" && [string match *u_write_gate.icg/CLK $key]} {
        set gap [expr {$gap + $lead}]
      }

      # Speed up a late gated branch by the next larger gate
      if {$gap < -$tolerance && [string match */CLK $key]} {
        set gate [[ord::get_db_block] findInst [file dirname $key]]
        set size [string map {ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5} [[$gate getMaster] getName]]
        if {$size ne [[$gate getMaster] getName]} {
          set kept [$gate isDoNotTouch]
          $gate setDoNotTouch 0
          replace_cell [get_cells [string map {\\ {}} [$gate getName]]] [lindex [get_lib_cells */$size] 0]
          $gate setDoNotTouch $kept
          incr resized
        }
        continue
      }
      if {$gap <= max($tolerance, $own / 2)} {
        continue
      }
      set count [expr {$own > 0 ? min(2, max(1, int($gap / $own))) : 1}]
      for {set i 0} {$i < $count} {incr i} {
        delay_input $key clock_delay_$added $cell
        incr added
      }
      dict set raised $key $count
    }
    if {$resized > 0} {
      puts "branch_balance: $resized late clock gates one size up"
    }
    if {[dict size $raised] == 0 && $resized == 0} {
      return
    }
    estimate_parasitics -placement
    set before $branches
    set branches [branch_means [sink_latencies $corner] $level]
    set gains {}
    dict for {key count} $raised {
      dict set gains $key [expr {([lindex [dict get $branches $key] 0] - [lindex [dict get $before $key] 0]) / $count}]
    }
    if {$step == 0.0 && [dict size $gains] > 0} {
      set step [expr {[tcl::mathop::+ {*}[dict values $gains]] / [dict size $gains]}]
      puts [format "branch_balance: %.1f ps a buffer" $step]
    }

    # A branch whose gain was masked by a change next to it keeps at least most of the mean step
    dict for {key gain} $gains {
      dict set steps $key [expr {max(0.75 * $step, $gain)}]
    }
  }
}
set added 0
raise_branches tap 1.0
raise_branches branch $balance_quantile

# Read the partition's own insertion from its slow view, as the mean of the early and late
# clock-tree-path arcs of the pin
proc partition_insertion {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file extension $file] eq ".gz"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp [format {cell \("?%s"?\) \{(.*)} $master] $text -> cell]} {
      continue
    }
    if {![regexp [format {pin\("?%s"?\) \{(.*)} $pin] $cell -> body]} {
      continue
    }
    set body [string range $body 0 [string first "\n    \}" $body]]
    set values [regexp -all -inline \
      {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body]
    set times [lmap {all value} $values { set value }]
    if {[llength $times] == 2} {
      return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
    }
  }
  utl::error FLW 942 "branch_balance: no clock-tree-path arcs of $master/$pin in the slow views"
}

# Delay each column's partition tap until the partitions' registers land at the top's mean
set block [ord::get_db_block]
set partition_heads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm core_clk] eq "NULL"} {
    continue
  }
  set driver [[[[$inst findITerm core_clk] getNet] getFirstOutput] getInst]
  if {[string match clock_tap_partition_* [$driver getName]]} {
    dict lappend partition_heads "[$driver getName]/A" [$inst getName]/core_clk
  } else {
    dict lappend partition_heads [$inst getName]/core_clk [$inst getName]/core_clk
  }
}
set master [[[$block findInst [file dirname [lindex [dict values $partition_heads] 0 0]]] getMaster] getName]
set inner [partition_insertion $master core_clk]
set latencies [sink_latencies $balance_corner]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set step 0.0
for {set round 0} {$round < $balance_rounds} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {head pins} $partition_heads {
    set sum 0.0
    foreach pin $pins {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times core_clk $balance_corner]]}]
    }
    dict set arrivals $head [expr {$sum / [llength $pins]}]
    puts [format "branch_balance: partition round %d, %s at %.1f ps, its registers at %.1f ps against a mean of %.1f ps" \
      $round $pins [dict get $arrivals $head] [expr {[dict get $arrivals $head] + $inner}] $mean]
  }
  if {$round > 0 && $step == 0.0} {
    set step [expr {max(5.0, ([tcl::mathop::+ {*}[dict values $arrivals]] - [tcl::mathop::+ {*}[dict values $first]]) / [dict size $arrivals])}]
  }
  set raised 0
  dict for {head time} $arrivals {
    set gap [expr {$mean - $inner - $time}]
    if {$gap <= max($balance_tolerance, $step / 2)} {
      continue
    }
    set count [expr {$step > 0 ? max(1, int(($gap + $step / 2) / $step)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      delay_input $head clock_delay_$added $balance_cell
      incr added
    }
    incr raised
  }
  if {$raised == 0} {
    break
  }
  if {$round == 0} {
    set first $arrivals
  }
  estimate_parasitics -placement
}
global_connect
puts [format "branch_balance: %d delay buffers, partition insertion %.1f ps from its view" $added $inner]
