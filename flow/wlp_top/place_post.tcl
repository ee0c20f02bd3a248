# After global placement

source [file join [file dirname [info script]] bank_slices.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
