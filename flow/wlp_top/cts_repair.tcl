# Repair after the top's clock tree

# Take out the root buffer below each ready-queue entry's clock gate
source [file join [file dirname [info script]] queue_clock.tcl]

# Bring the cfg_clk tree to the mean arrival of the core_clk tree. The constraints can be read
# only once with the tree in place, since a port delay that counts from a register's clock pin
# can't be replaced, so this runs on the placed constraints with the clocks propagated.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the gated and ungated branches of core_clk and the partitions to one arrival
source [file join [file dirname [info script]] branch_balance.tcl]

source [file join [file dirname [info script]] clock_balance.tcl]

# Clock the launch registers late, for launch_ready's path to their load enable
source [file join [file dirname [info script]] launch_schedule.tcl]

# Read the constraints again with the tree in place, so that the port delays count from the mean
# clock arrival of this layout and not from the ideal edge
source $::env(TIMING_SDC_FILE)

# Keep the clock root muxes as mapped again
set_dont_touch [get_cells {*.root_mux}]

# Stitch the chains again, leaf by leaf, so that few shift paths carry the skew between two leaves
# into their hold check
set ::scan_group_by_leaf 1
source [file join [file dirname [info script]] scan_stitch.tcl]

# Report where the partitions and SRAMs are clocked against the top's registers
source [file join [file dirname [info script]] clock_report.tcl]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report the tree and the slack after repair
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
