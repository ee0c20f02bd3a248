# Timing model of one corner

set cell $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
puts "write_model: $cell from $::env(VIEW_ODB), $corner corner"

# Load one corner only. With several loaded, every view takes the slow clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
switch -- $corner {
  slow { set libs $::env(WC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  fast { set libs $::env(BC_NLDM_LIB_FILES) }
  default { utl::error FLW 902 "unknown view corner $corner" }
}
if {[info exists ::env(ADDITIONAL_LIBS)]} {
  lappend libs {*}$::env(ADDITIONAL_LIBS)
}
if {[info exists ::env(VIEW_BLOCK_LIBS)]} {
  lappend libs {*}$::env(VIEW_BLOCK_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the view constraints, which set no driving cell, uncertainty or load
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

# Time with the parasitics of the routed layout at this corner
read_spef $::env(VIEW_SPEF)

# Write the model
set lib_file [file join $view_dir ${cell}_$corner.lib]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $lib_file
puts "write_model: wrote [file tail $lib_file]"

# Time the model's setup and hold with the derates
set sdc_file $::env(VIEW_SDC_FILE)
source [file join [file dirname [info script]] derate_checks.tcl]
