# Clock-path slew

set check clock_slew
source [file join [file dirname [info script]] timing_session.tcl]
set level [[ord::get_db_block] getName]
set name "clock_slew $level $::env(CHECK_MODE) $::env(CHECK_CORNER)"
if {![llength $clock_pins]} {
  puts "FAIL $name: cannot run: no pin lies on a clock path"
  exit 1
}

# Take the tightest clock-path limit of each clock
set limit_of {}
foreach entry $clock_path_limits {
  lassign $entry value clocks
  foreach clock $clocks {
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
      dict set limit_of $clock $value
    }
  }
}
dict for {clock value} $limit_of {
  puts "$check: $clock clock paths limited to $value ps"
}

# Read the slew at every pin of the clock network
set rows {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  set limits {}
  foreach clock [get_property $pin clocks] {
    if {[dict exists $limit_of [get_name $clock]]} {
      lappend limits [dict get $limit_of [get_name $clock]]
    }
  }
  set limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
  lappend rows [list $slew $limit [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] worst - worst_pin

# Without a limit there is nothing to judge
if {![dict size $limit_of]} {
  puts "$check: the SDC sets no set_max_transition -clock_path"
  puts [format "PASS %s: no clock-path slew limit in the SDC, worst slew %.1f ps at %s (not judged)" \
    $name $worst $worst_pin]
  exit 0
}

# List the pins over their limit
set over [lsearch -all -inline -index 1 -not -exact $rows {}]
set over [lmap row $over { if {[lindex $row 0] > [lindex $row 1]} { set row } else { continue } }]
foreach row [lrange $over 0 9] {
  lassign $row slew limit pin
  puts [format "%s: %s %.1f ps, limit %g ps" $check $pin $slew $limit]
}
set judged [llength [lsearch -all -index 1 -not -exact $rows {}]]
set figure [format "%d of %d clock pins over the limit, worst slew %.1f ps at %s" \
  [llength $over] $judged $worst $worst_pin]
if {[llength $over]} {
  puts "FAIL $name: $figure"
  exit 1
}
puts "PASS $name: $figure"
