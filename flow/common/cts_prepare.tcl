# Clock tree preparation

source [file join [file dirname [info script]] clock_wire.tcl]
source [file join [file dirname [info script]] gate_drive.tcl]
