# Layout picture of a level
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# with PICTURE_ODB and PICTURE_PNG set in the environment

puts "layout_picture: reading $::env(PICTURE_ODB)"
read_db $::env(PICTURE_ODB)

# Draw in a window of its own, which save_image needs
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
