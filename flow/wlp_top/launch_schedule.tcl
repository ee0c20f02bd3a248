# Launch register clock offset

# launch_ready reaches the launch registers' load enable through a fanout of about 540, and its
# input delay counts from the late arrival of a register at the mean while the launch registers
# capture on their early arrival. Clocked at the mean they missed setup by up to 30 ps after the
# tree's repair, with 540 endpoints at -30 to +20 ps, while their outputs kept 80 ps and their
# hold at the fast corner 30 ps (run top-band-4). So their clock is scheduled later by
# LAUNCH_CLOCK_OFFSET at the slow corner: each leaf's launch registers move onto a buffer of
# their own, and delay buffers go in front of those buffers until the launch registers' mean
# reaches its target.
set launch_corner slow
set launch_split_cell BUFx4f_ASAP7_75t_L
set launch_delay_cell BUFx2_ASAP7_75t_L
set launch_rounds 4

set block [ord::get_db_block]

proc launch_buffer {block name cell net location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Mean slow-corner latency of the launch registers and of every register, in ps
proc launch_means {corner} {
  set launch {}
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {![dict exists $corners $corner]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners $corner]]
    lappend all $time
    if {[regexp {^u_launcher\.launch_} [sta::get_full_name [$pin instance]]]} {
      lappend launch $time
    }
  }
  list [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}

# Group the launch registers by their leaf net
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^u_launcher\.launch_} [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 960 "launch_schedule: no launch registers"
}

# Move each leaf's launch registers onto a buffer at their centre
set heads {}
set index 0
dict for {net registers} $leaves {
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  set buffer [launch_buffer $block launch_clock_$index $launch_split_cell $net \
    [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$buffer findITerm Y] getNet]
  }
  lappend heads $buffer
  incr index
}
estimate_parasitics -placement
lassign [launch_means $launch_corner] launch_mean mean
puts [format "launch_schedule: %d launch registers on %d leaf buffers at %.1f ps, mean %.1f ps, target +%.1f ps" \
  [tcl::mathop::+ {*}[lmap registers [dict values $leaves] {llength $registers}]] [llength $heads] \
  $launch_mean $mean $::env(LAUNCH_CLOCK_OFFSET)]

# Delay the leaf buffers together until the offset is reached, to the nearer of the two steps
# around it. Each round adds one buffer's delay, about 17 ps, and the rule that stopped within 5 ps
# below the offset took a top whose first round ended at 29.6 ps, 0.4 ps short, to 45.6 ps
# (trial top-cut-2 at a 35 ps offset), two thirds of the way to the 61.7 ps at which hold at FF
# from launch_ready stood at -15.9 ps (trial top-cut-1).
set added 0
set launch_step 16.0
for {set round 0} {$round < $launch_rounds} {incr round} {
  if {$launch_mean - $mean >= $::env(LAUNCH_CLOCK_OFFSET) - $launch_step / 2} {
    break
  }
  set before [expr {$launch_mean - $mean}]
  foreach buffer $heads {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set delay [launch_buffer $block launch_delay_$added $launch_delay_cell $net [$buffer getLocation]]
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    incr added
  }
  estimate_parasitics -placement
  lassign [launch_means $launch_corner] launch_mean mean
  puts [format "launch_schedule: round %d, launch registers at %.1f ps, mean %.1f ps" $round $launch_mean $mean]
  set launch_step [expr {max(1.0, $launch_mean - $mean - $before)}]
}
global_connect
puts [format "launch_schedule: %d delay buffers, launch registers %.1f ps after the mean" $added \
  [expr {$launch_mean - $mean}]]
