# wlp_top functional mode

set core_period 940
set cfg_period 1880
set se_period 800

# Core and register clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk comes from the source of core_clk at half its rate with aligned edges, so it is a
# second clock of its own that is timed against core_clk with no exception between the two
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]

# Shader-engine clocks, one per port
for {set port 0} {$port < 8} {incr port} {
  create_clock -name se_clk$port -period $se_period [get_ports "se_clk\[$port\]"]
}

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

# Select the functional clocks and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# Hold scan_clk low, as in functional operation. Each partition takes it on a pin of its own that
# only its shift mode uses, and an idle clock pin there would count as an unclocked register.
set_case_analysis 0 [get_ports scan_clk]

# The flow leaves scan_en free, so that the shift paths get hold repair
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # Hold scan_en low for sign-off, as in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [get_ports {batch*_valid batch*_node_id* batch*_lane_mask* batch*_index* launch_ready
  axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready
  core_rst_n cfg_rst_n se_rst_n* test_mode scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk se_clk* scan_clk}]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Record-batch ports: 45% of the port's se_clk period outside, both ways
# Each shader engine sends its se_clk with its batches, so these ports count from the se_clk edge at
# the pin, with no reference pin, at this level and in flat timing alike.
set batch_delay [expr {0.45 * $se_period}]
for {set port 0} {$port < 8} {incr port} {
  set batch_inputs [get_ports [list batch${port}_valid batch${port}_node_id* batch${port}_lane_mask* batch${port}_index*]]
  set_input_delay -clock se_clk$port -max $batch_delay $batch_inputs
  set_input_delay -clock se_clk$port -min 0 $batch_inputs
  set_output_delay -clock se_clk$port -max $batch_delay [get_ports batch${port}_ready]
  set_output_delay -clock se_clk$port -min 0 [get_ports batch${port}_ready]
}

# Each partition clocks its batch registers about 210 ps after se_clk reaches its pin, while these
# inputs count from the se_clk edge at the top's pins. The partition holds its batch inputs itself,
# counted from its se_clk pin (run port-hold-1: +105.3 ps at SS and +29.1 ps at FF at the partition
# pins of a routed top), so the top's flow does not repair that hold; closing it at the top took
# about 4,800 buffers and still missed by 80 ps.
# Sign-off reads these constraints without the exception and times that hold in full.
if {[info exists ::env(DEFER_BATCH_HOLD)] && $::env(DEFER_BATCH_HOLD)} {
  set_false_path -hold -from [get_ports {batch*_valid batch*_node_id* batch*_lane_mask* batch*_index*}]
}

# Launch port: 610 ps outside, both ways
set core_outside [at_mean_arrival core_clk]
set launch_delay 610
set_input_delay {*}$core_outside -max $launch_delay [get_ports launch_ready]
set_input_delay {*}$core_outside -min 0 [get_ports launch_ready]
set_output_delay {*}$core_outside -max $launch_delay [get_ports {launch_valid launch_node_id* launch_count* launch_index*}]
set_output_delay {*}$core_outside -min 0 [get_ports {launch_valid launch_node_id* launch_count* launch_index*}]

# AXI4-Lite: 940 ps outside, both ways
set cfg_outside [at_mean_arrival cfg_clk]
set axi_delay 940
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid
  axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_outside -max $axi_delay $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max $axi_delay $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan ports: each chain bit in the domain of its chain. Bits 4i and 4i+1 are the se chains of
# port i, 4i+2 and 4i+3 its core chains, 32 to 35 the top's core chains and 36 its cfg chain. The
# chains carry nothing in this mode and are timed for shifting in shift.sdc, so their ports get a
# nominal 10% of the period outside, only to leave no endpoint unconstrained.
set scan_share 0.10
for {set port 0} {$port < 8} {incr port} {
  set se_outside [at_mean_arrival se_clk$port]
  set se_bits [list "scan_in\[[expr {4 * $port}]\]" "scan_in\[[expr {4 * $port + 1}]\]"]
  set se_outs [list "scan_out\[[expr {4 * $port}]\]" "scan_out\[[expr {4 * $port + 1}]\]"]
  set_input_delay {*}$se_outside -max [expr {$scan_share * $se_period}] [get_ports $se_bits]
  set_input_delay {*}$se_outside -min 0 [get_ports $se_bits]
  set_output_delay {*}$se_outside -max [expr {$scan_share * $se_period}] [get_ports $se_outs]
  set_output_delay {*}$se_outside -min 0 [get_ports $se_outs]
}
set core_bits {}
set core_outs {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit >= 32 || $bit % 4 >= 2} {
    lappend core_bits "scan_in\[$bit\]"
    lappend core_outs "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports $core_bits]
set_input_delay {*}$core_outside -min 0 [get_ports $core_bits]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports $core_outs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outs]
set_input_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[36]}]

# A free scan_en reaches the scan flops and clock gates of every domain, with the same share
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
  set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
  for {set port 0} {$port < 8} {incr port} {
    set se_outside [at_mean_arrival se_clk$port]
    set_input_delay {*}$se_outside -max [expr {$scan_share * $se_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$se_outside -min 0 -add_delay [get_ports scan_en]
  }

  # scan_en switches only in shift mode, whose constraints time it at the scan_clk period. Setup
  # from it is cut here, since the partitions' views give its pin over a nanosecond of setup.
  set_false_path -setup -from [get_ports scan_en]
}

# Raw resets
set raw_resets [get_ports {core_rst_n cfg_rst_n se_rst_n*}]

# The raw resets are asynchronous and pass a synchronizer in each domain that uses them, here and
# inside every partition. Bound the wire to the first stage, so that the synchronizer keeps most
# of a cycle to settle.
set_max_delay 800 -ignore_clock_latency -from $raw_resets

# Hold has no meaning for a raw reset of arbitrary phase
set_false_path -hold -from $raw_resets
