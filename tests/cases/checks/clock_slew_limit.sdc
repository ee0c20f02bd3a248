# Functional constraints with a clock-path slew limit below the tree's

source [file join [file dirname [info script]] .. .. .. flow wlp_port func.sdc]
set_max_transition 40 -clock_path [all_clocks]
