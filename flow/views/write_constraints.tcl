# Constraints of one mode

set cell $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
puts "write_constraints: $cell, $mode mode, slow corner"

# Load the slow corner and the routed layout with its parasitics
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libs $::env(WC_NLDM_LIB_FILES)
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
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints with the settings of sign-off. The flow's own settings free scan_en
# and drop the hold check of the batch inputs, neither of which belongs in the hand-off.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(DEFER_BATCH_HOLD)
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

# Write the constraints as read. Port budgets come out as plain delays, each against its clock
# and the register that stands at the clock's mean arrival on this layout.
set sdc_file [file join $view_dir ${cell}_$mode.sdc]
write_sdc $sdc_file
puts "write_constraints: wrote [file tail $sdc_file]"
