# Port buffers that the placer leaves out
#
# The placer's port buffering passes over inputs under case analysis, so test_mode and scan_clk
# drove their loads with no buffer (3.84 ns of slew at SS on test_mode), and it ran before the
# chains were stitched, so four scan_out ports came straight off a scan flop's output net (run
# top-signoff-1). Each such port gets a buffer here, before the repair of the placed design, and
# test_mode and scan_clk leave case analysis for that repair, so that it buffers their fan-out.
# The clock root muxes and their select inverters, which load both ports, are released for that
# repair and kept again after it. The next stage reads the constraints again with the case analysis
# in place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 903 "port_buffers: no BUFx4f_ASAP7_75t_R in the libraries"
}

proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 904 "port_buffers: port [$bterm getName] has no pin"
}

# Put a buffer between a port and its logic. The port keeps its own net, whose name is the port's,
# and the logic moves to a net of its own: with the port moved to a new net instead, the netlist
# joined the old net to the port by its name, so that the buffer's output drove the port's net and
# its input was left undriven (sign-off's structure check on run top-signoff-4).
proc add_port_buffer {block bterm master} {
  set name [$bterm getName]
  set net [$bterm getNet]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  set inst [odb::dbInst_create $block $master port_buffer_$safe]
  set inner_net [odb::dbNet_create $block port_buffer_${safe}_net]
  set core [$block getCoreArea]
  lassign [port_location $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The clock root muxes are dont_touch, and a dont_touch cell's pin cannot be moved until released
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner_net
    $load setDoNotTouch $kept
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner_net
  } else {
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $inner_net
  }
  puts "port_buffers: [$inst getName] on $name"
}

# A port counts as buffered when its net holds only the port and one buffer
proc port_buffered {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    return 0
  }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

set added 0
set ports {test_mode scan_clk}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
foreach name $ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 905 "port_buffers: no port $name"
  }
  if {![port_buffered $bterm]} {
    add_port_buffer $block $bterm $port_buffer_master
    incr added
  }
}
puts "port_buffers: $added port buffers added"

# launch_ready has 330 ps inside the top to reach the launch register's enables. Global placement
# pulls its port buffer towards those enables, which left the port's 10 fF of wire to the driver
# outside: 42 to 67 ps at SS before the buffer (run top-route-4 and the trial after it). The buffer
# goes back to the pin, so that it drives that wire.
set bterm [$block findBTerm launch_ready]
if {$bterm eq "NULL"} {
  utl::error FLW 908 "port_buffers: no port launch_ready"
}
if {![port_buffered $bterm]} {
  utl::error FLW 909 "port_buffers: launch_ready has no port buffer"
}
set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
set master [$inst getMaster]
set core [$block getCoreArea]
lassign [port_location $bterm] x y
set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
$inst setLocation $x $y
puts "port_buffers: [$inst getName] moved to the launch_ready pin"

unset_dont_touch [get_cells {*.root_mux *.select_inverter}]
unset_case_analysis [get_ports {test_mode scan_clk}]
