# Kept cells

# Keep the clock root muxes and their select inverters as mapped, so that no repair resizes or
# removes them
set kept [get_cells -quiet {*.root_mux *.select_inverter}]
set_dont_touch $kept
puts "Kept cells: [llength $kept] clock root mux cells"
