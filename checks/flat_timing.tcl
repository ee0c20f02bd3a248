# Flat timing across the hierarchy

set check flat_timing
set project [file normalize [file join [file dirname [info script]] ..]]

# Read one setting from the environment, empty where it is not set
proc setting {variable} {
  if {[info exists ::env($variable)]} {
    return [string trim $::env($variable)]
  }
  return ""
}

# Name the run
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set self_test [expr {[setting FLAT_SELF_TEST] eq "1"}]
set level [expr {$self_test ? "wlp_port" : "wlp_top"}]
set name [expr {$self_test ? "$check self-test wlp_port alone" : "$check wlp_top"}]
append name " $mode $corner"

# Stop on an input that the check cannot use
proc stop {message} {
  puts "FAIL $::name: cannot run: $message"
  exit 1
}

# Check the mode and corner
if {$mode ni {func shift}} {
  stop "FLAT_MODE is '$mode', not func or shift"
}
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER is '$corner', not slow or fast"
}
if {$self_test} {
  puts "$check: self-test of the partition alone with its own constraints, which is no flat result"
}

# Find every input before reading any
set spef_file [dict get {slow SS.spef fast FF.spef} $corner]
set port_dir [setting FLAT_PORT_DIR]
set top_dir [setting FLAT_TOP_DIR]
set libs [setting FLAT_LIBS]
set case [setting FLAT_CASE]
if {$port_dir eq ""} {
  stop "FLAT_PORT_DIR names no partition folder"
}
if {!$self_test && $top_dir eq ""} {
  stop "FLAT_TOP_DIR names no top folder"
}
if {![llength $libs]} {
  stop "FLAT_LIBS names no Liberty file"
}
set port_netlist $port_dir/layout/final.v
set port_spef $port_dir/parasitics/$spef_file
set top_netlist $top_dir/layout/final.v
set top_spef $top_dir/parasitics/$spef_file
set sdc $project/flow/$level/$mode.sdc
set inputs [concat $libs [list $port_netlist $port_spef $sdc]]
if {!$self_test} {
  lappend inputs $top_netlist $top_spef
}
if {$case ne ""} {
  lappend inputs $case
}
set missing [lmap file $inputs { if {[file isfile $file]} continue; set file }]
if {[llength $missing]} {
  stop "no file [join $missing {, }]"
}

# Run one reading step and stop on any warning or error it reports, so that nothing is left unread
proc read_step {label script} {
  puts "$::check: $label"
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$label: $error"
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    stop "$label: [lindex $warnings 0] ([llength $warnings] in all)"
  }
}

# Read the SPEF header, which names the design it was extracted from
proc spef_design {file} {
  set channel [open $file]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
    stop "$file has no *DESIGN line"
  }
  return $design
}

# Check the SPEF designs before the long reads
if {[spef_design $port_spef] ne "wlp_port"} {
  stop "$port_spef is extracted from [spef_design $port_spef], not wlp_port"
}
if {!$self_test && [spef_design $top_spef] ne "wlp_top"} {
  stop "$top_spef is extracted from [spef_design $top_spef], not wlp_top"
}

# Free the clock-gate output arcs
# Read copies of the sequential libraries without the condition "(ENA) + (!ENA * SE)" on the ICG
# cells' falling CLK to GCLK arc. With SE held at 1 in shift mode the timer keeps only that arc, so no
# rising edge would leave a clock gate and every register behind one would be unclocked.
set work_dir [setting FLAT_WORK_DIR]
if {$work_dir eq ""} {
  stop "FLAT_WORK_DIR names no folder for the library copies"
}
set liberty_dir $work_dir/liberty_${mode}_$corner
file mkdir $liberty_dir
set read_libs {}
set freed 0
foreach lib $libs {
  set channel [open $lib rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    lappend read_libs $lib
    continue
  }
  set copy $liberty_dir/[regsub {(\.gz)?$} [file tail $lib] ""]
  set channel [open $copy wb]
  puts -nonewline $channel $text
  close $channel
  lappend read_libs $copy
  incr freed $count
}
puts "$check: $freed clock-gate arcs freed of their condition"

# Load the corner's libraries
# Suppress warning 1212 alone, about timing groups on output ports in the kit's combinational
# libraries, so that any other Liberty warning still stops the check.
suppress_msg 1212
read_step "reading [llength $read_libs] Liberty files for the $corner corner" {
  foreach lib $read_libs {
    read_liberty $lib
  }
}

# Read both netlists and link the top
# Read the partition netlist last, so that every copy links to its module.
read_step "reading the netlists and linking $level" {
  if {!$self_test} {
    read_verilog $top_netlist
  }
  read_verilog $port_netlist
  link_design $level
}

# Require a Liberty view for every leaf cell
set leaves [sta::network_leaf_instances]
set unbound [lmap instance $leaves { if {[[$instance cell] liberty_cell] ne "NULL"} continue; get_full_name $instance }]
if {[llength $unbound]} {
  stop "[llength $unbound] cells have no Liberty view, the first: [lindex $unbound 0]"
}
puts "$check: [llength $leaves] leaf cells linked"

# Require every partition copy as hierarchy
set copies {}
if {!$self_test} {
  for {set port 0} {$port < 8} {incr port} {
    set copy [sta::find_instance u_port$port]
    if {$copy eq "NULL" || [get_property $copy ref_name] ne "wlp_port" || ![get_property $copy is_hierarchical]} {
      stop "u_port$port is not a linked copy of wlp_port"
    }
    lappend copies u_port$port
  }
}

# Annotate the top and every partition copy
if {$self_test} {
  read_step "reading $port_spef" {
    read_spef $port_spef
  }
} else {
  read_step "reading $top_spef" {
    read_spef $top_spef
  }
  foreach copy $copies {
    read_step "reading $port_spef into $copy" {
      read_spef -path $copy $port_spef
    }
  }
}

# List the drivers that the SPEF files leave without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set found {}
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set found $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set found $section $count
  } elseif {$line ne "" && $section ne ""} {
    dict lappend listed $section $line
  } elseif {$line ne ""} {
    stop "cannot read report_parasitic_annotation: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
    stop "cannot read report_parasitic_annotation"
  }
}

# Require parasitics on every driver with a load
# Leave out drivers without a load, since an input port that nothing uses has no wire to extract.
set missing_parasitics {}
foreach section {unannotated partial} {
  foreach driver [dict get $listed $section] {
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      stop "report_parasitic_annotation names $driver, which is no pin"
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      incr loads [[$iterator next] is_load]
    }
    $iterator finish
    if {$loads} {
      lappend missing_parasitics "$driver ($section)"
    }
  }
}
puts "$check: [llength $missing_parasitics] loaded drivers without full parasitics,\
  [dict get $found unannotated] unannotated and [dict get $found partial] partially annotated in all"
foreach driver [lrange $missing_parasitics 0 9] {
  puts "$check: no parasitics at $driver"
}
if {[llength $missing_parasitics]} {
  stop "the SPEF files leave [llength $missing_parasitics] loaded drivers without full parasitics"
}

# Hold scan_en constant in both modes, as sign-off does
unset -nocomplain ::env(SCAN_EN_FREE)

# Find the clock entries of the partition copies and the SRAMs
# Sign-off reads both as macros, whose registers no port budget counts. Flat, their registers would
# join each clock's mean arrival and move the budgets (se_clk by the partition's whole se insertion),
# so these cells are disabled while the constraints are read and restored before timing.
set entry_cells {}
foreach copy $copies {
  foreach clock_pin {core_clk se_clk scan_clk} {
    set pin [sta::find_pin $copy/$clock_pin]
    if {$pin eq "NULL"} {
      stop "$copy has no pin $clock_pin"
    }
    set entries 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {[$load is_hierarchical] || ![$load is_load] || ![string match $copy/* [get_full_name $load]]} continue
      lappend entry_cells [$load instance]
      incr entries
    }
    $iterator finish
    if {!$entries} {
      stop "$copy/$clock_pin reaches no cell inside $copy"
    }
  }
}

# Take each SRAM's register clock at its driver, which must drive that pin alone
set srams {}
if {!$self_test} {
  set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    if {![get_property $pin is_register_clock]} continue
    set drivers {}
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_hierarchical]} continue
      if {[$other is_driver]} {
        lappend drivers [$other instance]
      } elseif {[$other is_load]} {
        incr loads
      }
    }
    $iterator finish
    if {[llength $drivers] != 1 || $loads != 1} {
      stop "[get_full_name $pin] shares its clock net, so the SRAM cannot be left out of the clock means"
    }
    lappend entry_cells {*}$drivers
  }
}
if {!$self_test} {
  puts "$check: [llength $entry_cells] clock entries of [llength $copies] partition copies and [llength $srams] SRAMs\
    disabled while the constraints are read"
}

# Read the mode's constraints with the clock tree built, so that every clock is propagated
set ::clock_tree_built 1
cd $project
if {[llength $entry_cells]} {
  set_disable_timing $entry_cells
}
read_step "reading [file tail $sdc]" {
  source $sdc
}

# Report the mean arrival that each clock's port budgets count from
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  if {$mean == 0.0} {
    puts "$check: [get_name $clock] reaches no register of $level's own, so its ports count from the pin"
  } else {
    puts [format "%s: %s port budgets count from %.1f ps, the mean arrival at %s's own registers" \
      $check [get_name $clock] $mean $level]
  }
}

# Restore the clock entries
if {[llength $entry_cells]} {
  unset_disable_timing $entry_cells
}

# Bound the crossings inside the partitions
# Apply the partition SDC's exceptions between its se and core domains, since flat these domains
# meet inside u_portN and the top's SDC has none for them.
if {!$self_test && $mode eq "func"} {
  puts "$check: bounding the crossings between se_clk0 to se_clk7 and core_clk"
  set core_clock [sta::find_clock core_clk]
  if {$core_clock eq "NULL"} {
    stop "[file tail $sdc] defines no core_clk"
  }
  for {set port 0} {$port < 8} {incr port} {
    set se_clock [sta::find_clock se_clk$port]
    if {$se_clock eq "NULL"} {
      stop "[file tail $sdc] defines no se_clk$port"
    }

    # Bound se_clk to core_clk by 800 ps, so that pointers and stored words settle in one se_clk period
    set_max_delay 800 -ignore_clock_latency -from $se_clock -to $core_clock

    # Bound the read pointer and the reset acknowledge on their way back to se_clk alike
    set_max_delay 800 -ignore_clock_latency -from $core_clock -to $se_clock

    # Drop hold from se_clk to core_clk, which has no meaning between asynchronous clocks
    set_false_path -hold -from $se_clock -to $core_clock

    # Drop hold from core_clk back to se_clk for the same reason
    set_false_path -hold -from $core_clock -to $se_clock
  }
} elseif {!$self_test} {
  puts "$check: bounding the crossings between the se and core registers of every partition under scan_clk"

  # Find each copy's se registers as those that lose scan_clk when its se root mux is disabled
  set clocked [dict create]
  foreach register [all_registers -clock scan_clk -cells] {
    dict set clocked [get_full_name $register] $register
  }
  set muxes [lmap copy $copies {
    set mux [sta::find_instance $copy/u_se_clock_mux.root_mux]
    if {$mux eq "NULL"} {
      stop "$copy has no se root mux u_se_clock_mux.root_mux"
    }
    set mux
  }]
  set_disable_timing $muxes
  set still [dict create]
  foreach register [all_registers -clock scan_clk -cells] {
    dict set still [get_full_name $register] 1
  }
  unset_disable_timing $muxes

  # Bound the crossings as the partition's shift constraints do
  # Paths between the domains keep the 800 ps bound without hold, since every flop shifts from SI in
  # this mode and no chain crosses between the domains.
  foreach copy $copies {
    set se_registers {}
    set core_registers {}
    dict for {register_name register} $clocked {
      if {![string match $copy/* $register_name]} continue
      if {[dict exists $still $register_name]} {
        lappend core_registers $register
      } else {
        lappend se_registers $register
      }
    }
    if {![llength $se_registers] || ![llength $core_registers]} {
      stop "$copy has [llength $se_registers] se and [llength $core_registers] core registers under scan_clk"
    }
    puts "$check: $copy has [llength $se_registers] se and [llength $core_registers] core registers"
    set_max_delay 800 -ignore_clock_latency -from $se_registers -to $core_registers
    set_max_delay 800 -ignore_clock_latency -from $core_registers -to $se_registers
    set_false_path -hold -from $se_registers -to $core_registers
    set_false_path -hold -from $core_registers -to $se_registers
  }
}

# Apply a test case to the constrained design
if {$case ne ""} {
  read_step "applying [file tail $case]" {
    source $case
  }
}

# Require every record-batch port to count from the se_clk edge at its pin
# Each shader engine sends its se_clk with its batches, so no register's clock arrival may move these
# budgets. Read the delays back from the constraints as written, which name any reference pin.
if {!$self_test && $mode eq "func"} {
  set written $work_dir/constraints_${mode}_$corner.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set constraints [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set timed [dict create]
  set astray {}
  foreach line [split $constraints \n] {
    if {![regexp {^set_(?:input|output)_delay } $line]} continue
    if {![regexp {\[get_ports \{([^\}]*)\}\]} $line -> ports]} continue
    foreach port $ports {
      if {![regexp {^batch(\d+)_} $port -> number]} continue
      dict incr timed $port
      if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock] || $clock ne "se_clk$number" ||
          [string match {*-reference_pin*} $line]} {
        lappend astray "$port ($line)"
      }
    }
  }
  set batch_ports [lmap port [get_ports batch*] { get_full_name $port }]
  set untimed [lmap port $batch_ports { if {[dict exists $timed $port]} continue; set port }]
  if {[llength $astray] || [llength $untimed]} {
    puts "FAIL $name: [llength $astray] delays on record-batch ports are not timed from their se_clk pin and\
      [llength $untimed] ports have none, the first: [lindex [concat $astray $untimed] 0]"
    exit 1
  }
  puts "$check: [llength $batch_ports] record-batch ports timed from their se_clk pin"
}

# Time every clock as built, with recovery, removal and clock-gating checks
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Find unconstrained endpoints
# Count an endpoint that check_setup lists as constrained when it has a setup path, since one that
# is bounded by set_max_delay alone, with its hold check dropped, is listed too. Skip constant pins.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set flagged [lmap line [split $listing \n] {
  if {![regexp {^\s+(\S.*)$} $line -> pin]} continue
  set pin
}]
if {[string trim $listing] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $listing -> listed]} {
  stop "cannot read check_setup: [string trim $listing]"
}
if {[string trim $listing] ne "" && $listed != [llength $flagged]} {
  stop "check_setup counts $listed unconstrained endpoints and lists [llength $flagged]"
}
set setup_only 0
set constant 0
set unconstrained {}
foreach pin_name $flagged {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    stop "check_setup lists $pin_name, which is no pin"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {[llength [find_timing_paths -to $pin -path_delay max]]} {
    incr setup_only
  } else {
    lappend unconstrained $pin_name
  }
}
puts "$check: [llength $unconstrained] unconstrained endpoints, $setup_only bounded for setup only, $constant constant"
foreach pin_name [lrange $unconstrained 0 9] {
  puts "$check: unconstrained $pin_name"
}

# Report setup and hold by path group
set setup_worst ""
set setup_total 0.0
set setup_failing 0
set hold_worst ""
set hold_failing 0
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set figures {}
  foreach {side label} {max setup min hold} {
    set worst [lmap path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] {
      get_property $path slack
    }]
    set violations [lmap path [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack >= 0} continue
      set slack
    }]
    if {![llength $worst]} {
      lappend figures "$label no paths"
      continue
    }
    set total [tcl::mathop::+ 0.0 {*}$violations]
    if {$side eq "max"} {
      set setup_worst [expr {$setup_worst eq "" ? $worst : min($setup_worst, $worst)}]
      set setup_total [expr {$setup_total + $total}]
      incr setup_failing [llength $violations]
      lappend figures [format "setup WNS %.1f TNS %.1f ps (%d failing)" $worst $total [llength $violations]]
    } else {
      set hold_worst [expr {$hold_worst eq "" ? $worst : min($hold_worst, $worst)}]
      incr hold_failing [llength $violations]
      lappend figures [format "hold WNS %.1f ps (%d failing)" $worst [llength $violations]]
    }
  }
  puts [format "%s: %-12s %s" $check $group [join $figures {, }]]
}
if {$setup_worst eq "" || $hold_worst eq ""} {
  stop "no setup or no hold path was timed"
}

# Show the worst path of each kind
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1

# Judge
set figure [format "setup WNS %.1f ps TNS %.1f ps with %d failing endpoints, hold WNS %.1f ps with %d failing,\
  %d unconstrained endpoints" $setup_worst $setup_total $setup_failing $hold_worst $hold_failing [llength $unconstrained]]
if {$setup_worst < 0 || $hold_worst < 0 || $setup_failing || $hold_failing || [llength $unconstrained]} {
  puts "FAIL $name: $figure"
  exit 1
}
puts "PASS $name: $figure"
