# Layout picture view settings

# Size the picture at PICTURE_WIDTH pixels (700 by default) across the longer side
set box [[ord::get_db_block] getBBox]
set longest [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]
set resolution [expr {$longest / double($width)}]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Show cells and macros, hide supply and signal wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

puts "layout_picture: writing $::env(PICTURE_PNG)"
save_image -resolution $resolution $::env(PICTURE_PNG)
