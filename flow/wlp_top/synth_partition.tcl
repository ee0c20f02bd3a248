# Wrapper and partition mapping

source [file join [file dirname [info script]] .. common synth_wrappers.tcl]

# Drop the local parameter that the partition black box carries over from its RTL, because the
# timing tools read no parameters on a netlist instance
setparam -unset COUNT_WIDTH t:wlp_port
