# Clock arrivals at the top

# Print, in ps at each corner, the mean arrival of the top's core_clk and cfg_clk registers, and the
# arrival at each partition's core_clk pin and each SRAM clock pin. A partition's registers are
# clocked later than its pin by the partition's own insertion, which its view carries.
proc clock_pin_arrival {name clock} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return "no $clock arrival"
  }
  set text {}
  dict for {corner time} [dict get $times $clock] {
    lappend text [format "%s %.1f" $corner [sta::time_sta_ui $time]]
  }
  return [join $text ", "]
}

foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set text {}
  dict for {corner time} $means {
    lappend text [format "%s %.1f" $corner [sta::time_sta_ui $time]]
  }
  puts "Clock arrival: $clock registers, mean over [dict size $pins]: [join $text {, }]"
}
foreach inst [get_cells -hierarchical u_port*] {
  set name [get_full_name $inst]
  if {[regexp {^u_port[0-7]$} $name]} {
    puts "Clock arrival: $name/core_clk: [clock_pin_arrival $name/core_clk core_clk]"
  }
}
foreach pin [get_pins -hierarchical *u_ram/?clk] {
  puts "Clock arrival: [get_full_name $pin]: [clock_pin_arrival [get_full_name $pin] core_clk]"
}
