# Partition supply grid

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

# Rails on M1 and M2, straps on M5 that the top reaches from M6
define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width $::env(SUPPLY_STRAP_WIDTH) \
  -spacing $::env(SUPPLY_STRAP_SPACING) -pitch $::env(SUPPLY_STRAP_PITCH) \
  -offset $::env(SUPPLY_STRAP_OFFSET) -extend_to_boundary

# Vias
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
