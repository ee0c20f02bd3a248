# wlp_port shift mode

set shift_period 10000

# The top's root mux hands scan_clk to core_clk in shift mode, and the partition's own mux
# selects it for the se domain, so one clock stands on both ports
create_clock -name scan_clk -period $shift_period [get_ports {scan_clk core_clk}]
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

# Every data port is driven and sampled by the tester on scan_clk, with half the period outside
set shift_outside [at_mean_arrival scan_clk]
set tester_delay [expr {0.5 * $shift_period}]
set_input_delay {*}$shift_outside -max $tester_delay $data_inputs
set_input_delay {*}$shift_outside -min 0 $data_inputs
set_output_delay {*}$shift_outside -max $tester_delay [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
