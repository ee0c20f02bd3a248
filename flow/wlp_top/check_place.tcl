# Placed top checks

set odb_file [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
set report [file join $::env(REPORTS_DIR) [file rootname $::env(CHECK_ODB)]_check.rpt]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL: $what"
}

# Load the placed top at the slow corner with the sign-off constraints of the functional mode
puts "check_place: $::env(DESIGN_NAME) [file tail $odb_file], slow corner"
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the utilization over the die less the partitions
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set port_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq "wlp_port"} {
    set port_area [expr {$port_area + $area}]
  } elseif {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set top_area [expr {$die_area - $port_area}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $top_area}]
puts [format "check_place: %d cells, %.0f um2 of cells, %.0f um2 of taps, %.0f um2 of SRAM" \
  $cells $cell_area $tap_area $sram_area]
puts [format "check_place: die %.3f x %.3f um, top area %.0f um2, utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $top_area $utilization]

# Check the legality of the placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Report the worst setup and hold path of each clock
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  report_checks -path_group $clock -path_delay min_max -format end -digits 1
}
report_tns -digits 1

# Write the five worst core_clk paths and the write loop in full
set fields {slew capacitance fanout input_pin}
set fill_registers [get_cells -hierarchical *context_position*]
set sram_write_pins [get_pins -hierarchical {*/wdata_in* */wmask_in*}]
report_checks -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 1 > $report
puts "check_place: write loop, fill register to SRAM write pin"
report_checks -from $fill_registers -to $sram_write_pins -format full_clock_expanded -fields $fields -digits 1
report_checks -from $fill_registers -to $sram_write_pins -format full_clock_expanded -fields $fields -digits 1 >> $report
puts "check_place: write loop, fill register back to a fill register"
report_checks -from $fill_registers -to $fill_registers -format full_clock_expanded -fields $fields -digits 1
report_checks -from $fill_registers -to $fill_registers -format full_clock_expanded -fields $fields -digits 1 >> $report
puts "check_place: worst paths in [file tail $report]"

# Find access points on every signal pin of the SRAMs and the partitions. The router reports, for
# each orientation of a macro, the pins that it finds no access point on.
set_routing_layers -signal M2-M7
tee -quiet -variable access_log "pin_access"
if {![regexp {#macroNoAp\s*=\s*([0-9]+)} $access_log -> no_access] ||
    ![regexp {#macroGenAp\s*=\s*([0-9]+)} $access_log -> access_points]} {
  fail "pin_access printed no macro summary"
} elseif {$no_access > 0} {
  fail "pin_access: $no_access macro pins without an access point"
} else {
  puts "check_place: pin_access found $access_points access points on the macros, no macro pin without one"
}
foreach line [split $access_log "\n"] {
  if {[string match {*DRT-0073*} $line]} {
    fail "pin_access: [string trim $line]"
  }
}

# Check that the supply nets are connected, with the macro supply pins on the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# Count the grid vias that land on each macro's supply pins. Inside a macro outline the top has
# nothing else on the pin layer, so every via there from that layer up lands on a supply pin.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set pin_layer [expr {[$master getName] eq "wlp_port" ? "M5" : "M4"}]
  set outline [$inst getBBox]
  foreach net {VDD VSS} {
    set landed 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq $pin_layer && [$box xMin] >= [$outline xMin] &&
            [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          incr landed
        }
      }
    }
    if {$landed == 0} {
      fail "[$inst getName] $net: no grid via on its $pin_layer supply pins"
    } else {
      puts "check_place: [$inst getName] $net: $landed grid vias on its $pin_layer supply pins"
    }
  }
}

if {[llength $failures]} {
  utl::error FLW 840 "check_place found [llength $failures] failures"
}
puts "check_place: passed"
