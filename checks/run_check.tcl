# Check runner

set script $::env(CHECK_SCRIPT)
set check [file rootname [file tail $script]]

# Stop early on a missing database
if {[info exists ::env(CHECK_ODB)] && ![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL $check: cannot run: no database [expr {$::env(CHECK_ODB) eq {} ? {has been built} : $::env(CHECK_ODB)}]"
  exit 1
}

# Report a tool error as a failure of the check
if {[catch {source $script} error]} {
  puts "FAIL $check: cannot run: $error"
  exit 1
}
