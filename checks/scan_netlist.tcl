# Netlist for scan simulation

read_db $::env(SCAN_ODB)

# Apply a test case to the loaded copy
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "scan_netlist: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
