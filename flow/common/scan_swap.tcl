# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net behind the port
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 811 "scan_en drives no net"
}

# Replace each DFFHQN by the SDFH of the same drive and threshold. Both store IQN = !D and drive
# QN, so the functional path needs no inverter. SI is looped back to QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 812 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Stop if a flop without a scan twin is left
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    utl::error FLW 813 "[$inst getName] is still a [[$inst getMaster] getName]"
  }
}
puts "Scan swap: $swapped flops replaced by SDFH"

