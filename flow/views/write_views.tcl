# Partition views

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set view_dir $::env(VIEW_DIR)
set cell $::env(DESIGN_NAME)
puts "write_views: $cell from [file tail $source], $corner corner"

# Load one corner only. With several loaded, every view takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  default { utl::error FLW 901 "unknown view corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $source
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the view constraints, which set no driving cell
set sdc_file [file join [file dirname [info script]] $cell.sdc]
read_sdc $sdc_file
estimate_parasitics -placement

# Write the timing model and time its setup and hold with the derates
set lib_file [file join $view_dir ${cell}_$corner.lib]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $lib_file
source [file join [file dirname [info script]] derate_checks.tcl]

# Zero the clock tree paths of the model. The placed partition has no clock tree yet, so its clock
# root muxes drive every register directly, and the model would carry over a nanosecond of clock
# latency that no built tree will have. Its arcs count from the ideal clock, as the top's do.
set file [open $lib_file]
set text [read $file]
close $file
set zeroed [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} \
  $text {\10.00000\20.00000} text]
set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "write_views: wrote [file tail $lib_file], $zeroed clock tree paths set to zero"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  set lef_file [file join $view_dir $cell.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "write_views: wrote [file tail $lef_file]"
}
