# wlp_top shift mode

set shift_period 10000

# Clocks
# scan_clk reaches the top's registers and every partition's core_clk pin through the root muxes,
# and the se domain of every partition through the partition's own scan_clk pin
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The launch-buffer SRAM has a typical view only, so its own delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Select scan_clk at every root and bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low while the chains shift, since every root selects scan_clk
set_case_analysis 0 [get_ports {core_clk cfg_clk se_clk*}]

# Drivers and loads
set data_inputs [get_ports {batch*_valid batch*_node_id* batch*_lane_mask* batch*_index* launch_ready
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready
  core_rst_n cfg_rst_n se_rst_n* scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk se_clk* scan_clk}]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port is driven and sampled by the tester on scan_clk, with half the period outside
set shift_outside [at_mean_arrival scan_clk]
set tester_delay [expr {0.5 * $shift_period}]
set_input_delay {*}$shift_outside -max $tester_delay $data_inputs
set_input_delay {*}$shift_outside -min 0 $data_inputs
set_output_delay {*}$shift_outside -max $tester_delay [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
