# wlp_port view constraints

set core_period 940
set se_period 800

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name se_clk -period $se_period [get_ports se_clk]

# On-chip variation inside the partition. Uncertainty, drivers and loads are left to the top,
# which adds its own, so that no margin is counted twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the functional clocks and the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
