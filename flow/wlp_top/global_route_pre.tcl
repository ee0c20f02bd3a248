# Before the global route stage: the layer reserve, and the platform's incremental routes allowed
# to end with the congestion that the main route leaves

source [file join [file dirname [info script]] fastroute.tcl]

# The stage's main route takes -allow_congestion from GLOBAL_ROUTE_ARGS, but its incremental routes
# are called without it, so they stop on the overflow that the main route was allowed to leave
# (GRT-0116, run top-band-6). Pass the flag to every incremental route of this session.
if {[info commands global_route_platform] eq ""} {
  rename global_route global_route_platform
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_platform {*}$args
  }
}
