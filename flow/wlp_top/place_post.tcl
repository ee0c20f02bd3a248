# After global placement

source [file join [file dirname [info script]] slot_pool.tcl]
source [file join [file dirname [info script]] bank_slices.tcl]
odb::dbGroup_destroy [[ord::get_db_block] findGroup slot_pool]
source [file join [file dirname [info script]] scan_stitch.tcl]
