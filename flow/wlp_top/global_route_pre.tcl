# Before the global route stage: the layer reserve, the partitions' M6 as the router's to use, and the
# platform's incremental routes allowed to end with the congestion that the main route leaves

source [file join [file dirname [info script]] fastroute.tcl]

# The global router counts only about half of M6's tracks over a macro whose obstructions end at M5:
# each partition took 102,950 of M6's 1,808,237 track edges (a partition spans about 205,000), though
# its abstract has nothing on M6, and with the master's type set to CORE the router counted M6 over
# the partitions in full while still blocking M1 to M5 (trials on the tree of run top-band-6). The
# plan routes the band's through-traffic past the SRAM block on M6 over the partitions, and the
# detailed router sees those tracks free but for the supply straps; with the halved count the global
# route left 718 overflows over the SRAM block and the ready queue after 20 minutes, and the
# detailed route stood at 63,779 violations after its third pass. With M6 counted in full the same
# tree's main route ended at 23 overflows in 2 minutes (trial). The main route therefore runs with
# the partitions' master typed CORE, and the type goes back to BLOCK as soon as the route is built,
# so that nothing after it, and no database, sees the change.
proc global_route_partitions_open {script} {
  set master [[ord::get_db] findMaster wlp_port]
  if {$master eq "NULL"} {
    utl::error FLW 960 "global route: no wlp_port master to open M6 over"
  }
  $master setType CORE
  set failed [catch {uplevel 1 $script} message options]
  $master setType BLOCK
  if {[$master getType] ne "BLOCK"} {
    utl::error FLW 961 "global route: wlp_port's master type was not restored"
  }
  return -options $options $message
}

# The stage's main route takes -allow_congestion from GLOBAL_ROUTE_ARGS, but its incremental routes
# are called without it, so they stop on the overflow that the main route was allowed to leave
# (GRT-0116, run top-band-6). Pass the flag to every incremental route of this session.
if {[info commands global_route_platform] eq ""} {
  rename global_route global_route_platform
  proc global_route {args} {
    if {"-start_incremental" in $args} {
      return [global_route_platform {*}$args]
    }
    if {"-end_incremental" in $args} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
      return [global_route_platform {*}$args]
    }
    return [global_route_partitions_open [list global_route_platform {*}$args]]
  }
}
