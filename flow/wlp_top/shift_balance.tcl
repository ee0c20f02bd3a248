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
# This step loads the tree with the shift constraints alone, at both corners, delays the scan_clk
# branch of the cfg_clk root mux and of each partition's scan_clk pin by buffers, each step
# measured again, and then repairs hold in shift mode. Both delays lie on wires that only shift
# mode uses, so the functional schedule does not change; the hold buffers do lie on shared data
# paths, and the repair at global route times the functional mode again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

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

# Mean latency at the slow corner over a set of register clock pins, from the helper's latencies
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
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  $inst setDoNotTouch $kept
}

# 1. The cfg_clk root against the core_clk root. Their register means at the slow corner should
# stand as the functional balance leaves them: the cfg mean at most 8 ps before the core mean.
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
set cfg_input "[$cfg_root getName]/B1"
set cfg_iterm [$block findITerm $cfg_input]
if {$cfg_iterm eq "NULL" || [$cfg_iterm getNet] eq "NULL"} {
  utl::error FLW 844 "shift_balance: $cfg_input is not connected"
}
set added 0
while {1} {
  set latencies [::clock_arrival::latencies]
  set core_mean [mean_latency $latencies $core_pins]
  set cfg_mean [mean_latency $latencies $cfg_pins]
  puts [format "shift_balance: core registers %.1f ps, cfg registers %.1f ps at the slow corner, %d buffers" \
    $core_mean $cfg_mean $added]
  if {$core_mean - $cfg_mean <= 8 || $added >= 30} {
    break
  }
  delay_pin $cfg_input shift_cfg_delay_$added
  incr added
}

# 2. Each partition's scan_clk pin. The se registers behind it launch batch_ready and the se
# chains' scan outputs, and capture the batch inputs, the resets and the se chains' scan inputs.
# Delay the pin until the outputs pass hold with margin, but no further than the batch inputs allow,
# whose functional budget leaves no room for hold buffers. The resets and the se chains' scan
# inputs, which the delay also brings closer to hold, take hold buffers in the repair below.
set out_margin 25
set in_margin 25
set step_estimate 16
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
set se_inputs {batch_valid batch_node_id* batch_lane_mask* batch_index*}
for {set port 0} {$port < 8} {incr port} {
  set added 0
  while {1} {
    set out_slack [port_slack $port $se_outputs 1]
    set in_slack [port_slack $port $se_inputs 0]
    puts [format "shift_balance: u_port%d scan_clk, %d buffers: output hold %.1f ps, input hold %.1f ps" \
      $port $added $out_slack $in_slack]
    if {$out_slack >= $out_margin || $in_slack - $step_estimate < $in_margin || $added >= 40} {
      break
    }
    delay_pin u_port$port/scan_clk shift_port${port}_delay_$added
    incr added
  }
}

# 3. Hold in shift mode, at both corners
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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
