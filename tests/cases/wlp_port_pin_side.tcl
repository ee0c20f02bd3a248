# Record-batch pin on the inner edge

# Move batch_valid to the inner edge, which the floorplan check must reject
place_pin -pin_name batch_valid -layer M5 -location {1.212 0} -pin_size {0.024 0.192} -force_to_die_boundary
