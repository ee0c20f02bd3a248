# Partition views of the routed layout

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set cell $::env(DESIGN_NAME)
puts "write_views: $cell from 6_final.odb, $corner corner"

# Load one corner only. With several loaded, every view takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs $::env(TYPICAL_LIB_FILES) }
  default { utl::error FLW 901 "unknown view corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 6_final.odb]

# Read the view constraints, which set no driving cell, uncertainty or load
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]

# Time with the parasitics extracted from the routed layout. The kit has one extraction corner.
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# Write the timing model
file mkdir $view_dir
set lib_file [file join $view_dir ${cell}_$corner.lib]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $lib_file
puts "write_views: wrote [file tail $lib_file]"

# Time the model's setup and hold with the derates
set sdc_file $::env(VIEW_SDC_FILE)
source [file join [file dirname [info script]] .. views derate_checks.tcl]

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  set lef_file [file join $view_dir $cell.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "write_views: wrote [file tail $lef_file]"
}
