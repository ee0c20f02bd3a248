# Clock tree preparation

source [file join [file dirname [info script]] .. common clock_wire.tcl]
source [file join [file dirname [info script]] .. common gate_drive.tcl]

# Free the clock root muxes for the tree builder. Their inputs lie on long wires from the clock
# pins at the top, and the builder buffers those wires in front of the mux, which it refuses to do
# while the mux is dont_touch (RSZ-3006). The repair after the tree keeps them again.
unset_dont_touch [get_cells {*.root_mux}]

# Move each SRAM clock gate beside the clock pin that it drives. Placement puts a gate near the
# logic of its enable, up to 100 um from its SRAM, and its weak output then reached the SRAM
# 270 ps after the registers. The enable has most of a cycle, so the longer enable wire costs little.
#
# Each gate also becomes an ICGx5. The SRAM's clock pin takes 25 fF, which an ICGx1 drove in
# 191.5 ps with 382 ps of slew at SS, so the tree clocked the gate that much ahead of the registers
# to bring the pin to their mean, and the gate checked its enable at that early edge: the write
# loop into bank 7's write gate missed setup by 40.4 ps (trial top-cts-2). An ICGx5 drives the pin
# in 71.0 ps with 63 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
if {$sram_gate_master eq "NULL"} {
  utl::error FLW 913 "cts_prepare: no ICGx5_ASAP7_75t_R in the libraries"
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_launch_buffer\.g_bank\\?\[[0-9]+\\?\]\.u_bank\.u_(write|read)_gate\.icg$} [$inst getName]]} {
    continue
  }
  $inst swapMaster $sram_gate_master
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set ram [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {round(1.5 * $dbu)}]
    if {$pin_x - [$ram xMin] < [$ram xMax] - $pin_x} {
      set x [expr {[$ram xMin] - $gap - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$ram xMax] + $gap}]
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Clock gates: $moved SRAM clock gates moved beside their SRAM clock pins, as ICGx5"

# Move the launcher's read clock gate to the middle of its registers. Placement put it by the logic
# of its enable, up to 130 um from the registers it clocks, and those were clocked 280 ps after the
# tree's mean (own clock-tree check on the routed top of run top-route-3). Its enable comes from
# registers and has most of a cycle.
set gate [$block findInst u_launcher.u_read_gate.icg]
if {$gate eq "NULL"} {
  utl::error FLW 906 "cts_prepare: no clock gate u_launcher.u_read_gate.icg"
}
set xs {}
set ys {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm getInst] ne $gate} {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set middle [expr {[llength $xs] / 2}]
$gate setLocation [lindex $xs $middle] [lindex $ys $middle]
$gate setPlacementStatus PLACED
puts "Clock gates: u_launcher.u_read_gate.icg moved to the median of its [llength $xs] registers"

# Give each far group of a gate's registers a copy of the gate. Placement put the launcher's
# return-slot registers 130 um from the other registers of the read gate, and their leaf then
# arrived 60 ps after the rest with 169 ps of slew at TT. A copy beside them shares the enable.
set group_gap [expr {40 * $dbu}]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks [lmap iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set iterm } else { continue }
  }]
  if {[llength $sinks] < 2} {
    continue
  }
  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $sinks]
  set groups [list [list [lindex $sinks 0]]]
  foreach iterm [lrange $sinks 1 end] {
    set x [lindex [[$iterm getInst] getLocation] 0]
    set last [lindex [[[lindex $groups end end] getInst] getLocation] 0]
    if {$x - $last > $group_gap} {
      lappend groups [list $iterm]
    } else {
      lset groups end [concat [lindex $groups end] [list $iterm]]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }

  # Keep the gate with the largest group, and copy it for each other group
  set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_copy_$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
    puts "Clock gates: [$inst getName] copied for [llength $group] registers 40 um or more from the rest"
  }
}
if {$copies > 0} {
  global_connect
}

# Build the core_clk trunk and its taps
source [file join [file dirname [info script]] clock_trunk.tcl]
