# wlp_top view constraints

set core_period 940
set cfg_period 1880
set se_period 800
set shift_period 10000

# Clocks. scan_clk gets a clock too, so that the model carries the arcs of both modes. The chip
# times each mode with the clocks that it defines on these pins.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name se_clk$port -period $se_period [get_ports "se_clk\[$port\]"]
}
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# On-chip variation inside the top. Uncertainty, drivers and loads are left to the chip, which
# adds its own, so that no margin is counted twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The launch-buffer SRAM has a typical view only, so its own delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test_mode and scan_en stay free, so that the model holds the functional and the shift paths

