# Repair after the clock tree

# Read the constraints again with the tree in place, so that the port delays count from the mean
# clock arrival of this layout and not from the ideal edge
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

# Stitch the chains again, leaf by leaf, so that few shift paths carry the skew between two leaves
# into their hold check. Left in placement order, the chains took almost three times the hold buffers.
set ::scan_group_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Free the kit's hold buffers for this repair only. The platform bars every *xp* cell, and with
# BUFx2 alone the batch inputs, which count from the se_clk pin, hit the buffer limit at 4,292.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report the tree and the slack after repair
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
