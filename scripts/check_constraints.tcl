# Constraint, macro and supply checks

set mode $::env(CHECK_MODE)
set sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL: $what"
}

proc listed {report} {
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# Give the timer ASAP7 clock gates that pass a clock while held open. The stock view conditions the
# falling arc on the enables, which stops the clock behind every gate once scan_en is held at 1.
proc open_gate_view {lib} {
  set text [read [set file [open $lib]]]
  close $file
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $lib
  }
  set copy [file join $::env(OBJECTS_DIR) liberty [file tail $lib]]
  file mkdir [file dirname $copy]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Load the design at the slow corner
puts "check_constraints: $::env(DESIGN_NAME) $::env(CHECK_ODB), mode $mode"
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *_SEQ_* $lib]} {
    set lib [open_gate_view $lib]
  }
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints as sign-off does, with scan_en held, and take every warning as an error
unset -nocomplain ::env(SCAN_EN_FREE)
tee -quiet -variable sdc_log "read_sdc $sdc"
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    fail "reading [file tail $sdc]: [string trim $line]"
  }
}
estimate_parasitics -placement
puts "check_constraints: read [file tail $sdc]"

# Check clocks, loops and outputs
foreach {flag words} {
  -no_clock "register clock pin without a clock"
  -multiple_clock "register clock pin with several clocks"
  -loops "combinational loop"
  -generated_clocks "generated clock that misses its master"
  -no_output_delay "output without set_output_delay"
} {
  tee -quiet -variable report "check_setup -verbose $flag"
  foreach name [listed $report] {
    fail "$words: $name"
  }
}

# Check endpoints. The timer lists an endpoint that only a set_max_delay reaches as unconstrained,
# so such an endpoint passes when a bounded path ends there.
tee -quiet -variable report "check_setup -verbose -unconstrained_endpoints"
set bounded 0
foreach name [listed $report] {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $pattern]}]
  if {[llength [find_timing_paths -to $pin -path_delay max]]} {
    incr bounded
  } else {
    fail "unconstrained endpoint: $name"
  }
}

# Check inputs without set_input_delay. One passes if the live endpoints it reaches are bounded by
# a set_max_delay, or if case analysis stops it before any register or output.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
tee -quiet -variable report "check_setup -verbose -no_input_delay"
foreach name [listed $report] {
  set port [get_ports $name]
  set live {}
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    if {$pin in $endpoints} {
      lappend live $pin
    }
  }
  foreach pin $live {
    if {![llength [find_timing_paths -from $port -to $pin -path_delay max]]} {
      fail "input without set_input_delay: $name reaches [get_full_name $pin] unbounded"
    }
  }
}
puts "check_constraints: $bounded endpoints bounded by set_max_delay alone"

# Check macros: placed, unturned, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check_constraints: [llength $macros] macros"

# Check supplies: every supply pin on a net of its kind, and each grid connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
# Check the grid alone while the cells are not yet legal, since their rail pins float between rows
set grid_only [catch {check_placement}]
if {$grid_only} {
  puts "check_constraints: cells are not legalized yet, so the grid is checked without them"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set options [expr {$grid_only ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
    fail "supply net [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "check_constraints: $mode FAILED, [llength $failures] problems"
  exit 1
}
puts "check_constraints: $mode passed"
