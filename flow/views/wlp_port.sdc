# wlp_port view constraints

set core_period 940
set se_period 800
set shift_period 10000

# Clocks. The partition's own mux hands its scan_clk pin to the se domain in shift mode, so that
# pin gets a clock too and the model carries the arcs of both modes. The top times each mode with
# the clocks that it defines on these pins.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name se_clk -period $se_period [get_ports se_clk]
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# On-chip variation inside the partition. Uncertainty, drivers and loads are left to the top,
# which adds its own, so that no margin is counted twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test_mode and scan_en stay free, so that the model holds the functional and the shift paths
