# Setup uncertainty beyond every core_clk margin

set_clock_uncertainty -setup 300 [get_clocks core_clk]
