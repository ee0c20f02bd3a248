# Top supply grid

# Supply nets. The kept clock root muxes are released for the connection, because global_connect
# passes over dont_touch cells.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Voltage domain
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, M6 and M7, supply pins on M7
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid top -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
  -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET) -extend_to_boundary
# The regular M6 pattern leaves the north port strip with a VSS strap only, since its VDD strap
# would fall past the core's edge, and the strip's VDD rails then reached M7 through a 32 nm
# sliver of M6: 4.50% of drop at its port buffers (run top-signoff-1). One more VDD strap runs
# along that strip, 0.13 um clear of the partitions and 0.17 um clear of the VSS strap.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set strip [expr {$::env(PORT_STRIP_ROWS) * 0.27}]
add_pdn_stripe -grid top -layer M6 -width $::env(M6_STRAP_WIDTH) -pitch $core_height \
  -offset [expr {$core_height - $strip + 0.13 + $::env(M6_STRAP_WIDTH) / 2.0}] -nets VDD \
  -number_of_straps 1 -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary

# Vias. The deck wants 45 nm between V6 cuts, more than pdngen leaves by default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the partitions' M5 supply pins from the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wlp_port
add_pdn_connect -grid partitions -layers {M5 M6}

# Join the SRAMs' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
