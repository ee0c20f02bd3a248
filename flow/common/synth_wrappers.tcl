# Wrapper cell mapping

# Give every elaborated copy of a wrapper its plain name, so that one map serves them all
foreach wrapper {wlp_clock_gate wlp_clock_mux} {
  set copies [string trim [tee -q -s result.string select -list-mod "${wrapper}*"]]
  foreach module [split $copies "\n"] {
    chtype -map $module $wrapper
  }
}

# Map clock gates and clock muxes onto fixed cells before flattening, so that the
# latch of the clock gate model is never synthesized
techmap -map [file join [file dirname [info script]] wrapper_cells.v] t:wlp_clock_gate t:wlp_clock_mux

# Drop the unused wrapper models
hierarchy -top $::env(DESIGN_NAME)
