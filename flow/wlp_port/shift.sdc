# wlp_port shift mode

set shift_period 10000

# Clocks
# The top's root mux hands scan_clk to core_clk, and the partition's own mux selects the scan_clk
# pin for the se domain. The two pins feed trees whose insertion differs by about 90 ps at the slow
# corner, so each pin gets a clock of its own with the same edges, and each port counts from the
# mean arrival of its own domain as in the functional mode.
create_clock -name scan_clk -period $shift_period [get_ports core_clk]
create_clock -name scan_clk_se -period $shift_period [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select scan_clk at the se root and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set data_inputs [get_ports {batch_valid batch_node_id* batch_lane_mask* batch_index* beat_ready
  ctl_batch_age* core_sync_rst_n core_rst_n se_rst_n scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk se_clk scan_clk}]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port is driven and sampled by the tester, with half the period outside
set tester_delay [expr {0.5 * $shift_period}]

# Ports of the se domain
set se_outside [at_mean_arrival scan_clk_se]
set se_inputs [get_ports {batch_valid batch_node_id* batch_lane_mask* batch_index* scan_in[0] scan_in[1]}]
set se_outputs [get_ports {batch_ready scan_out[0] scan_out[1]}]
set_input_delay {*}$se_outside -max $tester_delay $se_inputs
set_input_delay {*}$se_outside -min 0 $se_inputs
set_output_delay {*}$se_outside -max $tester_delay $se_outputs
set_output_delay {*}$se_outside -min 0 $se_outputs

# Ports of the core domain
set core_outside [at_mean_arrival scan_clk]
set core_inputs [get_ports {beat_ready ctl_batch_age* core_sync_rst_n scan_in[2] scan_in[3]}]
set core_outputs [get_ports {beat_valid beat_node_id* beat_count* beat_index* scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Crossings between the two domains

# The synchronizers and the FIFO storage between the domains stay in place in shift mode. Bound them
# as in the functional mode, so that no path between the domains is left unconstrained.
set_max_delay 800 -ignore_clock_latency -from [get_clocks scan_clk_se] -to [get_clocks scan_clk]

# The read pointer and the reset acknowledge go back with the same bound
set_max_delay 800 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_clk_se]

# Drop hold between the domains. Every flop shifts from SI in this mode, so the D pins of the
# synchronizers capture nothing, and no chain crosses between the domains.
set_false_path -hold -from [get_clocks scan_clk_se] -to [get_clocks scan_clk]

# Drop hold the other way for the same reason
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_se]

# Raw resets
set raw_resets [get_ports {core_rst_n se_rst_n}]

# Bound the raw resets as in the functional mode, with no tester delay. The tester holds them steady
# through a shift, and the first stages of their synchronizers shift from SI in this mode.
set_max_delay 800 -ignore_clock_latency -from $raw_resets

# Drop hold on the raw resets for the same reason
set_false_path -hold -from $raw_resets
