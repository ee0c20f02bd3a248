# Timing session for the clock checks

# Load one corner's libraries and the database
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "$check: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Record clock-path slew limits as the SDC sets them
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}] 0]
    set objects [lindex $args end]
    lappend ::clock_path_limits [list $value [lmap clock $objects { get_name $clock }]]
  }
  sdc_set_max_transition {*}$args
}

# Read the mode's constraints as sign-off does
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Take extracted parasitics where the flow wrote them, else estimate from placement
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$check: $::env(CHECK_MODE) mode, $::env(CHECK_CORNER) corner, parasitics $parasitics"

# Collect the pins of the clock network and the buffers and inverters on it
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set tree_cells {}
foreach pin $clock_pins {
  set cell [$pin instance]
  set lib_cell [$cell liberty_cell]
  if {[$pin is_driver] && $lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
    lappend tree_cells $cell
  }
}
puts "$check: [llength $clock_pins] pins on clock paths, [llength $tree_cells] tree buffers and inverters"
