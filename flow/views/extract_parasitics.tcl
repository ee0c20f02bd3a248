# Parasitics of the routed layout

puts "extract_parasitics: $::env(DESIGN_NAME) from $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)

# Extract with the platform's rules. The kit has one extraction corner, which serves all three.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
puts "extract_parasitics: wrote [file tail $::env(VIEW_SPEF)]"
