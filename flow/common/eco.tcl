# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_script [file normalize [info script]]

# Run a generated script in an openroad session of its own
proc run_session {name lines} {
  set script [file join $::env(OBJECTS_DIR) $name.tcl]
  set out [open $script w]
  puts $out [join $lines \n]
  close $out
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
}

# Hold a net's wiring as special wiring, which the router keeps as fixed shapes, and detach its own
# wire, since the router drops the ordinary wiring of special nets when it writes back
proc hold_wiring {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  $wire detach
  $net setSpecial
  return $wire
}

# Route session: route the listed nets and keep every other net's wiring as it is. Left as
# ordinary nets, the others are all routed again from the first pass, which on the partition gave
# 278,944 violations (run top-signoff-6), so they are held as special wiring during the route.
if {[info exists ::env(ECO_ROUTE_NETS)]} {
  read_db $::env(ECO_ROUTE_SOURCE)
  set block [ord::get_db_block]

  # Drop the wiring of the nets to route
  set nets [dict create]
  set list [open $::env(ECO_ROUTE_NETS)]
  foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    dict set nets $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $list

  # Hold the others
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    $net clearGuides
    if {[$net getWire] eq "NULL"} {
      $net setSpecial
      lappend held $net NULL
    } else {
      lappend held $net [hold_wiring $net]
    }
  }
  puts "eco: routing [dict size $nets] nets, [expr {[llength $held] / 2}] nets held as routed"

  # Drop the access points of the flow's route, since the router crashes while it writes its own
  # back over them (SIGSEGV in dbITerm::setAccessPoint)
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  # Route with the flow's settings
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
  } else {
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  }
  lappend arguments -verbose 1 -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
  detailed_route {*}$arguments
  puts "eco: [drt::detailed_route_num_drvs] routing violations left"

  # Release the held nets with their own wiring
  foreach {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    $net clearSpecial
  }

  # Fill the rows again and connect the new cells to the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_antennas.log]
  write_db $::env(ECO_ROUTE_RESULT)
  exit
}

set start [clock seconds]
set source_odb [file join $::env(RESULTS_DIR) 5_3_fillcell.odb]
set edited_odb [file join $::env(OBJECTS_DIR) 5_4_eco_edited.odb]
set routed_odb [file join $::env(OBJECTS_DIR) 5_4_eco_routed.odb]
set result_odb [file join $::env(RESULTS_DIR) 5_4_eco.odb]
puts "eco: $::env(DESIGN_NAME), reading $source_odb"
load_design [file tail $source_odb] 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {[env_var_exists_and_non_empty CORNERS]} {
  set corners $::env(CORNERS)
} else {
  set corners {}
}

# Collect the signal nets in the design-rule violations that the detailed route left, which are
# routed again with the nets of the changed cells. A missing report stops the stage.
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $drc_report]} {
  utl::error FLW 951 "eco: no detailed route report $drc_report"
}
set drc_nets [dict create]
set drc_count 0
set in [open $drc_report]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr drc_count
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set drc_nets [$net getName] $net
    }
  }
}
close $in
puts "eco: $drc_count violations in [file tail $drc_report], on [dict size $drc_nets] signal nets: [dict keys $drc_nets]"
# ECO_ROUTER_NETS = 0 leaves the nets of the router's violations as routed. The stage then keeps its
# own route only if that leaves no violation on the nets that it routes, since the router's stay.
set router_nets [expr {![info exists ::env(ECO_ROUTER_NETS)] || $::env(ECO_ROUTER_NETS)}]
if {!$router_nets} {
  puts "eco: the nets of the router's violations stay as routed"
  set drc_nets [dict create]
}

# The stage is meant for the last few violations. Above ECO_DRC_LIMIT violations (default 500) in
# the router's report it leaves the layout as routed, and sign-off judges the router's database.
# Routed again with every other net held, the 3,076 nets of the 5,831 violations that the top's
# detailed route left came to 26,130 violations after one pass and 13,963 after two (run
# top-band-7). Routing only the 1,312 nets of its 564 changed cells, with the 2,446 nets in the
# router's 7,332 violations held, took setup at SS from -58.6 ps as routed to -185.5 ps and the
# worst slew from 393.7 to 634.9 ps (release run, commit eba4d2f): among the held wiring the
# routed nets take detours.
set drc_limit [expr {[env_var_exists_and_non_empty ECO_DRC_LIMIT] ? $::env(ECO_DRC_LIMIT) : 500}]
# Each copy of a database as the stage's result is dated now, since file copy keeps the source's
# time cut to the second, which left the result older than the router's database, and make ran the
# whole stage again (make signoff at commit d913921)
if {$drc_count > $drc_limit} {
  file copy -force $source_odb $result_odb
  file mtime $result_odb [clock seconds]
  puts "eco: $drc_count violations are over the stage's limit of $drc_limit; the layout is left as routed, $source_odb copied to $result_odb"
  exit
}

# Extract a database's routed wiring in a session of its own and read it at every corner. The
# extractor rewrites every wire of the database it reads and loses patches on the way, so the
# database that the stage edits and writes is never extracted.
proc read_routed_parasitics {odb corners} {
  set spef [file join $::env(OBJECTS_DIR) [file rootname [file tail $odb]].spef]
  run_session 5_4_eco_extract [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"]
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Report slew at every corner, and the worst slack
proc report_electrical {label corners} {
  foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 1000 -violators {*}$options
    set violators [sta::redirect_string_end]
    sta::redirect_string_begin
    report_check_types -max_slew {*}$options
    set worst [sta::redirect_string_end]
    set count [regexp -all {VIOLATED} $violators]
    regexp {\n-+\n\S+\s+\S+\s+(\S+)} $worst -> slew
    puts "eco: $label, $corner corner: $count pins over the slew limit, worst slew $slew ps"
    if {$count} {
      puts $violators
    }
  }
  puts [format "eco: %s, setup slack %.1f ps, hold slack %.1f ps" $label \
    [worst_slack -max] [worst_slack -min]]
}

# Check a database's design rules, and count the violations on routed nets together with the
# ordinary nets that they meet there
proc check_routed_nets {odb routed} {
  set report [file join $::env(REPORTS_DIR) 5_4_eco_check.rpt]
  run_session 5_4_eco_check [list "read_db $odb" "drt::check_drc -output_file $report"]
  set count 0
  set met [dict create]
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    set touched 0
    foreach name $names {
      if {[dict exists $routed $name]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    incr count
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {![dict exists $routed $name] && $net ne "NULL" && ![$net isSpecial]} {
        dict set met $name 1
      }
    }
  }
  close $in
  return [list $count [dict keys $met]]
}

# A cell's name without its threshold voltage: ASAP7 names the flavour in the suffix
proc vt_twin {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Read the wiring as routed
read_routed_parasitics $source_odb $corners
report_electrical "as routed" $corners

# Note every cell's master, to find what the repair adds or resizes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and fanout on the extracted wiring, with the flow's margins. The
# resizer warns that it has no estimate (EST-0027), but it finds the misses from the extracted
# parasitics that the timer holds, at every corner.
remove_fillers
# The level's own settings for the global route stage, where it has any: on the top, its layer
# reserve, and M6 over the partitions counted in full
source_step_tcl PRE GLOBAL_ROUTE
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# ECO_DESIGN_REPAIR = 0 leaves slew, capacitance and fanout as routed
if {![info exists ::env(ECO_DESIGN_REPAIR)] || $::env(ECO_DESIGN_REPAIR)} {
  repair_design_helper
}

# Repair setup, then hold, only where the routed layout misses it. Setup comes first, since its
# moves take hold slack and the hold repair keeps setup. The setup repair only swaps cells for their
# twins of another threshold voltage, whose footprints and pins are the same in every library of
# the kit, so it needs no new wiring. Sized and added cells did: routed again among held wiring, the
# nets of 451 such cells left 651 violations against the router's 7, and the stage kept the layout
# as routed (run main-signoff-3).
# ECO_SETUP_REPAIR = 0 leaves it out.
if {(![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)) && [worst_slack -max] < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
}
# ECO_HOLD_REPAIR = 0 leaves hold as routed.
if {(![info exists ::env(ECO_HOLD_REPAIR)] || $::env(ECO_HOLD_REPAIR)) && [worst_slack -min] < 0} {
  # ECO_HOLD_MARGIN (ps) takes the place of the flow's hold margin here
  if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  } else {
    repair_timing_helper -hold
  }
}
puts [format "eco: after the repair, before routing, setup slack %.1f ps, hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# Collect new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
# A cell swapped for its twin of another threshold voltage keeps its footprint, pins and wiring
set swapped [dict create]
dict for {name inst} $changed {
  if {[dict exists $masters $name] && [vt_twin [dict get $masters $name]] eq [vt_twin [[$inst getMaster] getName]]} {
    dict set swapped $name $inst
  }
}
foreach name [dict keys $swapped] {
  dict unset changed $name
}
puts "eco: [dict size $swapped] cells swapped for another threshold voltage, kept in place with their wiring"
puts "eco: [dict size $changed] new or resized cells: [dict keys $changed]"

# Threshold-voltage swaps alone need no routing: fill the rows again and write the layout
if {![dict size $changed] && ![dict size $drc_nets] && [dict size $swapped]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $result_odb
  puts "eco: wrote $result_odb with the swaps alone"
  exit
}

# Leave the layout as it is when nothing needs repair
if {![dict size $changed] && ![dict size $drc_nets]} {
  file copy -force $source_odb $result_odb
  file mtime $result_odb [clock seconds]
  puts "eco: nothing to repair, $source_odb copied to $result_odb"
  exit
}

# Legalize the new and resized cells, with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wiring of every net on a changed cell and of every net in a violation, and route those
# nets globally
set routed [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set routed [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
dict for {name net} $drc_nets {
  dict set routed $name 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Route globally once the edits are made, with the level's own arguments, which gives the nets that
# the route session routes their guides. An incremental route
# of the same edits on the top (global_route -start_incremental before the repair, -end_incremental
# here) was still in the global router's maze route after 20 minutes, twice, and was stopped; with
# this route the stage had written its edited database five and a half minutes after it started
# (run top-band-7).
set route_args [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]
if {"-allow_congestion" ni $route_args} {
  lappend route_args -allow_congestion
}
global_route {*}$route_args
write_db $edited_odb

# Route the changed nets, then route again together with every net that their new wiring meets in
# a design-rule violation. The router does not apply every rule between its own wiring and special
# wiring, and an M3 corner spacing to a held net was found only at sign-off.
set list_file [file join $::env(OBJECTS_DIR) 5_4_eco_nets.txt]
set rounds [expr {[env_var_exists_and_non_empty ECO_ROUTE_ROUNDS] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  puts "eco: round $round, routing again [dict size $routed] nets: [dict keys $routed]"
  set out [open $list_file w]
  puts $out [join [dict keys $routed] \n]
  close $out
  set ::env(ECO_ROUTE_NETS) $list_file
  set ::env(ECO_ROUTE_SOURCE) $edited_odb
  set ::env(ECO_ROUTE_RESULT) $routed_odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $eco_script \
    >@ stdout 2>@ stderr
  unset ::env(ECO_ROUTE_NETS)
  lassign [check_routed_nets $routed_odb $routed] count met
  puts "eco: round $round, $count violations on the routed nets, with [llength $met] other nets: $met"
  if {!$count || ![llength $met] || ($router_nets && $drc_count > 0 && $count >= $drc_count)} {
    break
  }
  foreach name $met {
    dict set routed $name 1
  }
}
# Keep the layout as routed when the stage's own route leaves as many violations as the router did.
# Each further round only adds the nets that its wiring meets: on run top-pins-1's route the first
# round left 909 violations on 1,189 nets where the router had left 202, and the second took 1,702.
# With the router's nets left as routed, any violation on the stage's own nets is one more.
set allowed [expr {$router_nets ? $drc_count : 1}]
if {$count >= $allowed && $count > 0} {
  file copy -force $source_odb $result_odb
  file mtime $result_odb [clock seconds]
  puts "eco: $count violations left on the routed nets, against the router's $drc_count; the layout is left as routed, $source_odb copied to $result_odb"
  exit
}
if {$count} {
  puts "eco: $count violations left on the routed nets, against the router's $drc_count, see 5_4_eco_check.rpt"
}
file copy -force $routed_odb $result_odb
file mtime $result_odb [clock seconds]
puts "eco: wrote $result_odb"

# Report the result on its own extracted wiring
read_routed_parasitics $result_odb $corners
report_electrical "after the ECO" $corners
puts [format "eco: done after %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
