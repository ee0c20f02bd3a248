# Clock skew and insertion delay

set check clock_tree
source [file join [file dirname [info script]] timing_session.tcl]
set block [ord::get_db_block]
set level [$block getName]
set name "clock_tree $level $::env(CHECK_MODE) $::env(CHECK_CORNER)"
set skew_limit $::env(SKEW_LIMIT)
set insertion_clock $::env(INSERTION_CLOCK)
set insertion_limit $::env(INSERTION_LIMIT)

# Stop before the tree is built
if {![llength $tree_cells]} {
  puts "FAIL $name: no clock tree yet (no buffer or inverter drives a clock net)"
  exit 1
}

# Read the scheduled offsets, one pin pattern, offset in ps and reason a line
set offsets {}
if {[info exists ::env(CLOCK_SCHEDULE)] && $::env(CLOCK_SCHEDULE) ne ""} {
  set file [open $::env(CLOCK_SCHEDULE)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> pattern offset reason]} {
      puts "FAIL $name: cannot run: schedule line without pattern, offset and reason: $line"
      exit 1
    }
    if {abs($offset) >= 120} {
      puts "FAIL $name: scheduled offset $offset ps on $pattern is not under 120 ps"
      exit 1
    }
    lappend offsets [list $pattern $offset]
  }
  close $file
  puts "$check: [llength $offsets] scheduled offsets from [file tail $::env(CLOCK_SCHEDULE)]"
}

# Read the latency inside each hardened partition, as its own run of this check wrote it
set partition_latency {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::env(PARTITIONS)} {
    lappend partitions [$inst getName]
  }
}
if {[llength $partitions]} {
  if {![info exists ::env(PARTITION_LATENCY)] || ![file exists $::env(PARTITION_LATENCY)]} {
    puts "FAIL $name: cannot run: no latency file of the partitions (run the check on the partition first)"
    exit 1
  }
  set file [open $::env(PARTITION_LATENCY)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line port first last latest
    dict set partition_latency $port [list $first $last $latest]
  }
  close $file
}

# Collect each clock's sinks: registers, macro clock pins and partition clock pins
set sinks {}
# A hardened block's pins come from the clock network below, with the clocks that reach them: its
# timing model counts as a register of every clock, and would bring in pins that no clock reaches
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict lappend sinks [get_name $clock] $pin
    }
  }
}
foreach pin $clock_pins {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] && [$pin is_load]} {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] $pin
    }
  }
}

# Find each sink's arrival, midway between early and late, less its scheduled offset
set failures {}
set figures {}
set output {}
dict for {clock pins} $sinks {
  set arrivals {}
  set latest 0.0
  set latest_pin ""
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set offset 0.0
    foreach entry $offsets {
      if {[string match [lindex $entry 0] $pin_name]} {
        set offset [lindex $entry 1]
      }
    }
    set middle [expr {($early + $late) / 2 - $offset}]

    # A partition pin stands for the partition's first and last sinks behind it
    if {[get_full_name [$pin instance]] in $partitions} {
      set port [get_name [$pin port]]
      if {![dict exists $partition_latency $port]} {
        puts "FAIL $name: cannot run: no partition latency for its port $port, which $clock reaches"
        exit 1
      }
      lassign [dict get $partition_latency $port] inner_first inner_last inner_latest
      lappend arrivals [list [expr {$middle + $inner_first}] "$pin_name (first inside)"]
      lappend arrivals [list [expr {$middle + $inner_last}] "$pin_name (last inside)"]
      set late [expr {$late + $inner_latest}]
    } else {
      lappend arrivals [list $middle $pin_name]
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $pin_name
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]
  puts [format "%s: %s: %d sinks, arrival %.1f to %.1f ps (%s to %s), skew %.1f ps" \
    $check $clock [llength $pins] $first $last $first_pin $last_pin $skew]
  lappend figures [format "%s skew %.1f ps" $clock $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %g" $clock $skew $skew_limit]
  }

  # Keep the latency range at each clock port for the level above
  foreach source [get_property [get_clocks $clock] sources] {
    lappend output [format "%s %.1f %.1f %.1f" [get_name $source] $first $last $latest]
  }

  # Hold the main clock's insertion delay to its limit
  if {$clock eq $insertion_clock} {
    puts [format "%s: %s insertion %.1f ps at %s" $check $clock $latest $latest_pin]
    lappend figures [format "%s insertion %.1f ps" $clock $latest]
    if {$latest >= $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps not under %g" $clock $latest $insertion_limit]
    }
  }
}
if {![dict exists $sinks $insertion_clock]} {
  puts "FAIL $name: cannot run: no sink of $insertion_clock"
  exit 1
}

# Write the latencies for the level above
if {[info exists ::env(LATENCY_OUT)] && $::env(LATENCY_OUT) ne ""} {
  set file [open $::env(LATENCY_OUT) w]
  foreach line $output {
    puts $file $line
  }
  close $file
}

set figure "[join $figures {, }] (skew at most $skew_limit, insertion under $insertion_limit)"
if {[llength $failures]} {
  puts "FAIL $name: [join $failures {, }]; $figure"
  exit 1
}
puts "PASS $name: $figure"
