# wlp_port functional mode

set core_period 940
set se_period 800

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name se_clk -period $se_period [get_ports se_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the functional clocks and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the shift paths get hold repair
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # Hold scan_en low for sign-off, as in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [get_ports {batch_valid batch_node_id* batch_lane_mask* batch_index* beat_ready
  ctl_batch_age* core_sync_rst_n core_rst_n se_rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk se_clk scan_clk}]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Allow 45% of the se_clk period outside the record-batch port, counted from the se_clk edge at the
# pin, since each shader engine sends its se_clk with its batches. The top has no se_clk register to
# take a mean arrival from, so this partition's insertion comes out of batch_ready's budget, and hold
# at its batch registers must be met here.
set batch_delay [expr {0.45 * $se_period}]
set_output_delay -clock se_clk -max $batch_delay [get_ports batch_ready]
set_output_delay -clock se_clk -min 0 [get_ports batch_ready]
set batch_inputs [get_ports {batch_valid batch_node_id* batch_lane_mask* batch_index*}]
set_input_delay -clock se_clk -max $batch_delay $batch_inputs
set_input_delay -clock se_clk -min 0 $batch_inputs

# Allow 60% of the core_clk period in the top for the beat port, the settings and the delayed core reset
set core_outside [at_mean_arrival core_clk]
set top_delay [expr {0.60 * $core_period}]
set core_inputs [get_ports {beat_ready ctl_batch_age* core_sync_rst_n}]
set core_outputs [get_ports {beat_valid beat_node_id* beat_count* beat_index*}]
set_input_delay {*}$core_outside -max $top_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $top_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Time each scan port in the domain of its chain, with the budget of that domain's port
set se_scan_in [get_ports {scan_in[0] scan_in[1]}]
set se_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3]}]
set se_outside [at_mean_arrival se_clk]
set_input_delay {*}$se_outside -max $batch_delay $se_scan_in
set_input_delay {*}$se_outside -min 0 $se_scan_in
set_output_delay {*}$se_outside -max $batch_delay $se_scan_out
set_output_delay {*}$se_outside -min 0 $se_scan_out
set_input_delay {*}$core_outside -max $top_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $top_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Leave the paths of a free scan_en untimed. It is free only in the flow, so that the shift paths get
# hold repair, and sign-off holds it constant in both modes. Timed at the core period, its fan-out to
# every scan flop drew setup repair that no mode needs.
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_false_path -from [get_ports scan_en]
}

# Raw resets
set raw_resets [get_ports {core_rst_n se_rst_n}]

# The raw resets are asynchronous and pass a synchronizer in each domain that uses them. Bound the
# wire to the first stage, so that the synchronizer keeps most of a cycle to settle.
set_max_delay 800 -ignore_clock_latency -from $raw_resets

# Drop hold on the raw resets, which has no meaning for an input of arbitrary phase
set_false_path -hold -from $raw_resets

# Crossings between se_clk and core_clk

# Gray pointers, FIFO storage read by the core side and the reset handshake go from se_clk to
# core_clk. Bound them to 800 ps, so that Gray bits and stored data settle within one se_clk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks se_clk] -to [get_clocks core_clk]

# The read pointer and the reset acknowledge go back from core_clk to se_clk with the same bound
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks se_clk]

# Drop hold from se_clk to core_clk, which has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks se_clk] -to [get_clocks core_clk]

# Drop hold from core_clk to se_clk for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks se_clk]
