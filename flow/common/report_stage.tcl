# Stage report at one corner

set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_ODB)
set report_file [file join $::env(REPORTS_DIR) [file rootname $stage]_$corner.rpt]
puts "report_stage: $::env(DESIGN_NAME) $stage, $corner corner"

# Load the corner's libraries only, as sign-off does
source $::env(PLATFORM_TCL)
switch -- $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs $::env(TYPICAL_LIB_FILES) }
  default { utl::error FLW 911 "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $stage]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the sign-off constraints of the functional mode with the tree in place
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)

# Take the extracted parasitics where the final step wrote them, else the best estimate
set spef [file join $::env(RESULTS_DIR) [file rootname $stage].spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement"
}

# Count cells, hold buffers and threshold voltages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 hold 0 SLVT 0]
set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_SL [$master getName]]} {
    dict incr counts SLVT
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Collect the registers that a port reaches through logic alone, leaving out clocks and test controls
proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}
set port_registers {}
set visited {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } else {
    lappend backward $net
  }
}
while {[llength $forward]} {
  set forward [lassign $forward net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![dict exists $visited $inst]} {
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
set visited {}
while {[llength $backward]} {
  set backward [lassign $backward net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![dict exists $visited $inst]} {
      dict set visited $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
}

# Compare the clock arrival at every register with the clock's mean
set lines {}
dict for {clock pins} [::clock_arrival::latencies] {
  set all {}
  set port {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend port $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set line [format "%s: %d registers, arrival mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" $clock \
    [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  if {[llength $port]} {
    append line [format ", %d port registers within %.1f ps of the mean" [llength $port] \
      [expr {max([tcl::mathfunc::max {*}$port] - $mean, $mean - [tcl::mathfunc::min {*}$port])}]]
  }
  lappend lines $line
}

# Find the slowest edge at a clock pin of the tree
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */*] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}

# Summarize
set summary [list \
  [format "parasitics: %s" $parasitics] \
  [format "cells %d, cell area %.1f um2, utilization %.1f%% of the core without taps" \
    [dict get $counts cells] $area [expr {100.0 * $area / $core_area}]] \
  [format "hold buffers %d, %.1f um2, %.2f%% of cell area" [dict get $counts hold] $hold_area \
    [expr {100.0 * $hold_area / $area}]] \
  [format "SLVT %d cells, %.1f%%" [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]] \
  [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]] \
  [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]] \
  [format "clock pin slew at most %.1f ps, at %s" $worst_slew $worst_pin]]
set report [open $report_file w]
foreach line [concat $summary $lines] {
  puts "report_stage: $line"
  puts $report $line
}
close $report
tee -file $report_file -append "report_checks -path_delay max -group_path_count 2 -format full_clock_expanded"
tee -file $report_file -append "report_checks -path_delay min -group_path_count 2 -format full_clock_expanded"
puts "report_stage: written to $report_file"
