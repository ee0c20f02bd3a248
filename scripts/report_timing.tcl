# Placed timing and cell report

set report_file [file join $::env(REPORTS_DIR) [file rootname $::env(CHECK_ODB)]_timing.rpt]

# Load the placed design at the slow corner with the sign-off constraints of the functional mode
puts "report_timing: $::env(DESIGN_NAME) $::env(CHECK_ODB)"
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Count cells by kind and threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match *WELLTAP* [$master getType]] || [string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch -glob -- $name {
    SDFH* - DFF* { dict incr counts flops }
    ICG* { dict incr counts gates }
    BUF* - INV* - HB* { dict incr counts buffers }
  }
  switch -glob -- $name {
    *_SL { dict incr counts SLVT }
    *_L { dict incr counts LVT }
    *_R { dict incr counts RVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Worst slack of each clock
set summary {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set paths [find_timing_paths -path_group $clock -path_delay max]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  lappend summary [format "%-10s WNS %8s ps" $clock $slack]
}

set report [open $report_file w]
foreach line [concat \
  [list [format "cells %d (flops %d, clock gates %d, buffers and inverters %d), taps %d" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] [dict get $counts taps]]] \
  [list [format "cell area %.1f um2, core %.2f x %.2f um, utilization %.1f%% without taps" \
    $area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100.0 * $area / $core_area}]]] \
  [list [format "LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]] \
  $summary] {
  puts "report_timing: $line"
  puts $report $line
}
close $report

# Worst paths of every group
tee -file $report_file -append "report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}"
report_tns
report_wns
puts "report_timing: written to $report_file"
