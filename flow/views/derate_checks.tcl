# Input checks of a timing model timed with the derates

# write_timing_model sets the derates aside while it times, so its setup and hold at the inputs
# fall short of the level's own sign-off. Those checks are timed again with the derates and
# written into the model. The delay arcs stay as written, because the chip applies its own
# derates to them and would count these twice.

# Read the model's checks at the inputs
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
set roles {setup_rising setup hold_rising hold}
set written {}
set pins_of {}
set role ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set role ""
  } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> related]} {
    set role ""
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    set role [expr {[dict exists $roles $type] ? [dict get $roles $type] : ""}]
    if {$role eq "" && [regexp {^(setup|hold|recovery|removal)_} $type]} {
      utl::error FLW 905 "$pin has a $type check, which is not timed again with the derates"
    }
    if {$role ne "" && (![dict exists $pins_of $related] || $pin ni [dict get $pins_of $related])} {
      dict lappend pins_of $related $pin
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> transition]} {
  } elseif {$role ne "" && [regexp {^\s*values\(} $line]} {
    if {![regexp {^\s*values\("([-0-9.]+)"\);$} $line -> value]} {
      utl::error FLW 906 "$pin has a $role table against $related, where a scalar was expected"
    }
    dict set written [list $pin $related $role $transition] $value
  }
}

# Time each clock's checks from the slack at the inputs, each input starting at zero on that clock
# alone. Setup is then the period less the setup slack, and hold the negated hold slack, since
# every check of the model is on a rising edge.
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [list $clock]
}
set_clock_groups -asynchronous {*}$groups
set clock_at {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_at [get_full_name $source] $clock
  }
}

proc time_checks {pins_of clock_at} {
  set timed {}
  dict for {related pins} $pins_of {
    set clock [dict get $clock_at $related]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    foreach pin $pins {
      foreach transition {rise fall} {
        set setup_slack [get_property [get_ports $pin] slack_max_$transition]
        set hold_slack [get_property [get_ports $pin] slack_min_$transition]
        if {$setup_slack ne "INF"} {
          dict set timed [list $pin $related setup $transition] [expr {$period - $setup_slack}]
        }
        if {$hold_slack ne "INF"} {
          dict set timed [list $pin $related hold $transition] [expr {-$hold_slack}]
        }
      }
    }
  }
  return $timed
}

# Time the checks with the derates and without
set derated [time_checks $pins_of $clock_at]
unset_timing_derate
set flat [time_checks $pins_of $clock_at]

# Compare the figures without the derates with the written ones first, so that a change of
# method in write_timing_model stops the session rather than leaving a wrong model
set largest_gap 0
dict for {key value} $written {
  if {![dict exists $flat $key] || ![dict exists $derated $key]} {
    utl::error FLW 903 "model check $key has no path when timed again"
  }
  set gap [expr {abs([dict get $flat $key] - $value)}]
  if {$gap > $largest_gap} {
    set largest_gap $gap
  }
}
if {$largest_gap > 0.5} {
  utl::error FLW 904 "checks timed again without the derates differ from the model by up to [format %.2f $largest_gap] ps"
}

# Write the derated checks into the model
set largest_move 0
set largest_check ""
set role ""
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
    set role ""
  } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> related]} {
    set role ""
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    set role [expr {[dict exists $roles $type] ? [dict get $roles $type] : ""}]
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> transition]} {
  } elseif {$role ne "" && [regexp {^(\s*values\(")[-0-9.]+("\);)$} $line -> head tail]} {
    set key [list $pin $related $role $transition]
    set value [dict get $derated $key]
    if {$value - [dict get $written $key] > $largest_move} {
      set largest_move [expr {$value - [dict get $written $key]}]
      set largest_check $key
    }
    set line [format {%s%.5f%s} $head $value $tail]
  } elseif {[regexp {^(\s*comment\s*: ")("\s*;)$} $line -> head tail]} {
    set line "${head}setup and hold timed with the derates of [file tail $sdc_file]$tail"
  }
  lappend out $line
}
set file [open $lib_file w]
puts -nonewline $file [join $out "\n"]
close $file
puts "derate_checks: [dict size $written] setup and hold values timed with the derates, without them\
  within [format %.2f $largest_gap] ps of write_timing_model, largest change [format %+.1f $largest_move] ps at $largest_check"
