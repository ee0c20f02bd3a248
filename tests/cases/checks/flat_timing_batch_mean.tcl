# Record-batch inputs counted from the mean register arrival

# Count the batch0 inputs from the mean se_clk0 arrival, which flat lies inside u_port0
set batch_inputs [get_ports {batch0_valid batch0_node_id* batch0_lane_mask* batch0_index*}]
set se_outside [at_mean_arrival se_clk0]
set_input_delay {*}$se_outside -max 360 $batch_inputs
set_input_delay {*}$se_outside -min 0 $batch_inputs
