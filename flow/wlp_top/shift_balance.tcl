# Shift-mode clock balance and hold repair, between the tree and global routing
#
# The flow times the functional mode, in which scan_clk is held low. In shift mode scan_clk reaches
# the core_clk and cfg_clk roots through their muxes and each partition's se domain through the
# partition's own scan_clk pin, and three things then differ from the functional schedule:
# - the cfg_clk root's mux is reached earlier than the core_clk root's, so the cfg registers run
#   ahead of the core registers (by about 88 ps at SS and 43 ps at FF in run top-signoff-4, against
#   the 13 ps that the functional balance leaves), which fails hold from cfg to core registers;
# - each partition's se registers are clocked from its scan_clk pin, which the top reaches straight
#   from the port and not through the 500 ps core_clk tree, so they run 170 to 350 ps ahead of the
#   scan_clk mean; the batch_ready and se-chain scan outputs then failed output hold by up to
#   190.4 ps at SS (run top-signoff-4);
# - the raw resets are data inputs on scan_clk, with a hold check that the functional mode cuts.
# This step loads the tree with the shift constraints alone, at both corners, and puts delay
# buffers on wires that only shift mode uses: before the cfg_clk root mux's scan input, to align it
# with the core_clk root; before both roots' scan inputs, so that the top's registers come after
# every partition's se registers by enough for the batch inputs' hold; and before each partition's
# scan_clk pin, so that its outputs pass hold too. Each buffer is measured before the next goes in.
# It then repairs hold in shift mode. The delays leave the functional schedule as it was; the hold
# buffers lie on shared data paths, and the repair at global route times the functional mode again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires as the tree's stage estimates them. Without this the step timed them at the
# platform's clock wire resistance, 2.7 times M5's, and its latencies were not the tree's.
source [file join [file dirname [info script]] .. common clock_wire.tcl]

# Estimate the wires before the constraints are read: the ports' delays count from the register
# nearest the mean arrival, which is chosen as they are read, and without wires it was chosen on
# the cells' delays alone.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_R

# The register clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [plain "[[$iterm getInst] getName]/CLK"]
      }
    }
  }
  return $sinks
}

proc root_output {mux} {
  set inst [[ord::get_db_block] findInst $mux.root_mux]
  if {$inst eq "NULL"} {
    utl::error FLW 841 "shift_balance: no clock root cell $mux.root_mux"
  }
  return $inst
}

# Names without the escapes that some of them carry in the database
proc plain {name} {
  string map {\\ {}} $name
}

# Mean latency at the slow corner over a set of register clock pins, from the latencies that the
# port-budget procedures of /opt/signoff/sdc.tcl measure
proc mean_latency {latencies pins} {
  set sum 0.0
  set count 0
  dict for {clock found} $latencies {
    dict for {pin corners} $found {
      if {[dict exists $pins [plain [sta::get_full_name $pin]]] && [dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 842 "shift_balance: no register latencies found"
  }
  expr {$sum / $count * 1e12}
}

# Put a delay buffer in front of one load pin, beside it
proc delay_pin {pin name} {
  global block dbu delay_cell
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 846 "shift_balance: no pin $pin"
  }
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set loads 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name $name -net_name ${name}_net
  } else {
    # The pin is the net's only load: the buffer goes after the net's driver
    insert_buffer -buffer_cell $delay_cell -net [get_nets [[$iterm getNet] getName]] \
      -location $location -buffer_name $name -net_name ${name}_net
  }
  $inst setDoNotTouch $kept
}

# 0. The scan_clk wire. The flow's design repair left it as one long star from the west edge to
# both roots and to the eight partitions' pins on the north and south edges, with slews of several
# hundred picoseconds at the pins (742 ps at SS at u_port0 in run top-signoff-4), which also make
# the partitions' views answer far from their tables' middle. Give each partition pin a chain of
# its own: a buffer at the pin in the port strip, one at the band's edge straight across the
# partition from it, and one every 60 um along the band's edge back toward the port.
set repeater_pitch 60.0
set port_net [[$block findBTerm scan_clk] getNet]
set port_buffer [[lindex [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }] 0] getInst]
set source_x [expr {double([lindex [$port_buffer getLocation] 0]) / $dbu}]
proc place_before {pin name x y} {
  global block dbu delay_cell
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 847 "shift_balance: no pin $pin"
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # The new buffer drives the pin now; give back its input, by the name that the tool chose
  set buffer [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
  return "[$buffer getName]/A"
}
set chain_buffers 0
for {set port 0} {$port < 8} {incr port} {
  set inst [$block findInst u_port$port]
  set box [[$inst findITerm scan_clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set outline [$inst getBBox]
  if {$pin_y > ([$outline yMin] + [$outline yMax]) / 2.0 / $dbu} {
    set edge_y [expr {[$outline yMin] / double($dbu) - 0.5}]
  } else {
    set edge_y [expr {[$outline yMax] / double($dbu) + 0.5}]
  }
  set input [place_before u_port$port/scan_clk shift_port${port}_chain_0 $pin_x $pin_y]
  set input [place_before $input shift_port${port}_chain_1 $pin_x $edge_y]
  set x $pin_x
  set link 2
  while {$x - $source_x > $repeater_pitch} {
    set x [expr {$x - $repeater_pitch}]
    set input [place_before $input shift_port${port}_chain_$link $x $edge_y]
    incr link
  }
  incr chain_buffers $link
}
puts "shift_balance: $chain_buffers buffers in the scan_clk chains to the partitions"

# 1. The cfg_clk root against the core_clk root. Their register means at the slow corner should
# stand as the functional balance leaves them, within 8 ps. A buffer goes in while the gap is more
# than half the delay that the last one added.
set core_root [root_output u_core_clock_mux]
set cfg_root [root_output u_cfg_clock_mux]
set core_pins {}
foreach pin [clock_sinks [[$core_root findITerm Y] getNet]] { dict set core_pins $pin 1 }
set cfg_pins {}
foreach pin [clock_sinks [[$cfg_root findITerm Y] getNet]] { dict set cfg_pins $pin 1 }
puts "shift_balance: [dict size $core_pins] register clock pins below the core_clk root, [dict size $cfg_pins] below the cfg_clk root"
if {[dict size $core_pins] < 1000 || [dict size $cfg_pins] < 100} {
  utl::error FLW 843 "shift_balance: too few register clock pins found below the roots"
}
# The AO22 root mux takes scan_clk on B1 (B2 is test_mode)
set core_input "[$core_root getName]/B1"
set cfg_input "[$cfg_root getName]/B1"
foreach input [list $core_input $cfg_input] {
  set iterm [$block findITerm $input]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 844 "shift_balance: $input is not connected"
  }
}
proc root_gap {} {
  global core_pins cfg_pins
  set latencies [::clock_arrival::latencies]
  expr {[mean_latency $latencies $core_pins] - [mean_latency $latencies $cfg_pins]}
}
set added 0
set step 30.0
set gap [root_gap]
while {$gap > 8 && $gap > $step / 2 && $added < 30} {
  delay_pin $cfg_input shift_cfg_delay_$added
  incr added
  set before $gap
  set gap [root_gap]
  set step [expr {$before - $gap}]
}
puts [format "shift_balance: %d buffers before the cfg_clk root's scan input, core registers %.1f ps after the cfg registers at the slow corner" $added $gap]

# 2. The partitions' se registers. Each partition's scan_clk pin feeds its se domain, which launches
# batch_ready and the se chains' scan outputs and captures the batch inputs, the resets and the se
# chains' scan inputs. The scan_clk wire to the partitions crosses the die from the west edge, so the
# east partitions' se registers come late for the batch inputs' hold and the west ones early for the
# outputs' hold. A delay before both roots' scan inputs moves the top's registers, and with them the
# port budgets, later, until every partition's batch inputs pass hold with margin; a delay before
# each partition's scan_clk pin then brings its outputs to pass hold too, no further than its batch
# inputs allow. The batch inputs take no hold buffers, since their functional budget has no room
# for them. The resets and the se chains' scan inputs take hold buffers in the repair below.
# The outputs keep 25 ps here. The batch inputs keep 70 ps: u_port7's read 31.4 ps here and -14.6 ps
# at SS on the routed top, where its scan_clk chain of six buffers along the band's edge came 46 ps
# later against the top's registers than the placement estimate had it (run main-signoff-1); the
# east partitions' outputs have over 100 ps to give, and the west ones take delays before their pins.
set margin 25
set input_margin 70
proc port_slack {port pins through} {
  set names [lmap pin $pins { string cat u_port$port/$pin }]
  if {$through} {
    set paths [find_timing_paths -path_delay min -through [get_pins $names] -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -to [get_pins $names] -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    utl::error FLW 845 "shift_balance: no shift path at u_port$port for $pins"
  }
  expr {[[lindex $paths 0] slack] * 1e12}
}
set se_outputs {batch_ready scan_out[0] scan_out[1]}
set batch_inputs {batch_valid batch_node_id* batch_lane_mask* batch_index*}
proc worst_batch_input {} {
  global batch_inputs
  set worst 1e9
  for {set port 0} {$port < 8} {incr port} {
    set worst [expr {min($worst, [port_slack $port $batch_inputs 0])}]
  }
  return $worst
}
set added 0
set worst [worst_batch_input]
puts [format "shift_balance: worst batch input hold %.1f ps" $worst]
while {$worst < $input_margin && $added < 20} {
  delay_pin $core_input shift_core_root_delay_$added
  delay_pin $cfg_input shift_cfg_root_delay_$added
  incr added
  set worst [worst_batch_input]
  puts [format "shift_balance: %d buffers before both roots' scan inputs, worst batch input hold %.1f ps" $added $worst]
}
puts [format "shift_balance: core and cfg registers %.1f ps apart at the slow corner" [root_gap]]
for {set port 0} {$port < 8} {incr port} {
  set added 0
  set step 30.0
  while {1} {
    set out_slack [port_slack $port $se_outputs 1]
    set in_slack [port_slack $port $batch_inputs 0]
    puts [format "shift_balance: u_port%d scan_clk, %d buffers: output hold %.1f ps, batch input hold %.1f ps" \
      $port $added $out_slack $in_slack]
    if {$out_slack >= $margin || $in_slack - $step < $input_margin || $added >= 30} {
      break
    }
    delay_pin u_port$port/scan_clk shift_port${port}_delay_$added
    incr added
    set step [expr {max(10.0, $in_slack - [port_slack $port $batch_inputs 0])}]
  }
}

# 3. Hold in shift mode, at both corners. No later stage repairs shift mode, and the routed top
# missed it by 8.1 ps at the cfg chain's scan input after a repair to 10 ps here (run top-queue-2),
# so the margin here is 30 ps, but for the registers' functional inputs and the SRAMs' pins. Their
# hold is checked in shift mode too, and their paths are functional ones, whose setup this step
# does not see: at 30 ps the repair's buffers on launch_ready's fanout took setup at the launch
# registers from +11.4 to -64.8 ps on the placement estimate (run main-signoff-1's tree), and the
# global route stage began at -98.7 ps there. Those pins take the functional repairs' own 10 ps:
# on the same tree, with the clock wires and the reference register as above, setup there then
# stood at -13.6 ps after this step (trial shift-gated-4).
set functional_pins [concat [get_pins -hierarchical */D] \
  [get_pins -of_objects [get_cells -hierarchical *.u_ram] -filter "direction == input"]]
puts "shift_balance: [llength $functional_pins] functional register inputs and SRAM pins"
estimate_parasitics -placement
set_false_path -hold -to $functional_pins
repair_timing -hold -hold_margin 30
unset_path_exceptions -hold -to $functional_pins
repair_timing -hold -hold_margin 10

# 4. The registers below clock gates. OpenSTA passes no rising edge through a clock gate whose SE is
# held at 1, so with scan_en held by the shift constraints the registers below the clock gates go
# untimed in the steps above, while sign-off times them: the ready queue's scan inputs met hold
# here and missed it at sign-off (run main-signoff-1). scan_en is now left free, which times each
# scan flop's functional and scan inputs on scan_clk, and the scan inputs (SI) under 10 ps take
# delay buffers. The functional inputs keep what the functional repairs give them, since a repair
# of every endpoint here would put shift-mode hold buffers on functional paths. The margin is the
# functional repairs' own: at 30 ps, 4,036 scan inputs below the clock gates took a buffer (trial
# on run main-signoff-1's tree), while on the routed top none of them but the one behind scan_in[33]
# missed hold.
unset_case_analysis [get_ports scan_en]
set si_margin 10
set si_buffers 0
proc delay_sink {pin name} {
  global block dbu delay_cell
  set pin_name [get_full_name $pin]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    # The database keeps the brackets of the flattened names escaped
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 849 "shift_balance: no pin [get_full_name $pin]"
  }
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location -buffer_name $name \
    -net_name ${name}_net
}
set scan_pins [get_pins -hierarchical */SI]
puts "shift_balance: [llength $scan_pins] scan input pins"
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach path [find_timing_paths -path_delay min -to $scan_pins -slack_max $si_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path slack] * 1e12 < $si_margin} {
      delay_sink [$path pin] shift_si_hold_$si_buffers
      incr si_buffers
      incr added
    }
  }
  puts "shift_balance: round $round, $added delay buffers at scan inputs under $si_margin ps"
  if {$added == 0} {
    break
  }
}

# 5. The scan ports. Their input delay counts from the register nearest the scan_clk mean, and a
# register on a late gated branch reads them later on the routed top than here: scan_in[33] at a
# ready-queue entry 82 ps after the mean failed hold by 15.0 ps at SS (run main-signoff-1). These
# wires carry shift data alone, so each scan input's worst sink takes delay buffers up to 70 ps.
set scan_margin 70
set scan_buffers 0
foreach port [get_ports scan_in*] {
  for {set added 0} {$added < 8} {incr added} {
    set paths [find_timing_paths -path_delay min -from $port -group_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 848 "shift_balance: no shift hold path from [get_full_name $port]"
    }
    set path [lindex $paths 0]
    if {[$path slack] * 1e12 >= $scan_margin} {
      break
    }
    delay_sink [$path pin] shift_scan_hold_${scan_buffers}
    incr scan_buffers
  }
}
puts "shift_balance: $scan_buffers delay buffers at the scan inputs' sinks"

# Legalize the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
