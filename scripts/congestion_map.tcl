# Congestion map by layer
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/congestion_map.tcl
# with MAP_ODB, MAP_DIR and MAP_THREADS set in the environment

set_thread_count $::env(MAP_THREADS)
puts "congestion_map: reading $::env(MAP_ODB)"
read_db $::env(MAP_ODB)

# Route globally as the top's global route stage does: its layer reserve, with M6 over the
# partitions counted in full
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M2
source [file join [file dirname [info script]] .. flow wlp_top global_route_pre.tcl]
set rounds [expr {[info exists ::env(MAP_ROUNDS)] ? $::env(MAP_ROUNDS) : 5}]
global_route -congestion_iterations $rounds -allow_congestion -verbose \
  -congestion_report_file $::env(MAP_DIR)/congestion.rpt

# Write each layer's usage over capacity per routing cell
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(MAP_DIR)/congestion_$layer.csv
  puts "congestion_map: wrote congestion_$layer.csv"
}
