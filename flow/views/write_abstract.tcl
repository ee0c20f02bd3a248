# Abstract, netlists and pin table

set cell $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
puts "write_abstract: $cell from $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Write the abstract. Every layer that holds a shape is blocked over the whole outline, apart
# from the pins, so the layers above the level's top routing layer stay free.
set lef_file [file join $view_dir $cell.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
puts "write_abstract: wrote [file tail $lef_file]"

# Write the netlist with supplies and every physical cell, for LVS and power analysis
set physical_file [file join $view_dir ${cell}_physical.v]
write_verilog -include_pwr_gnd $physical_file
puts "write_abstract: wrote [file tail $physical_file]"

# Find the physical-only masters: taps, fillers and decaps have no signal pin
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical_only} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical_only $name
  }
}
puts "write_abstract: [llength $physical_only] physical-only masters left out of the logical netlist"

# Write the logical netlist for timing and simulation
set netlist_file [file join $view_dir $cell.v]
write_verilog -remove_cells $physical_only $netlist_file
puts "write_abstract: wrote [file tail $netlist_file]"

# Write the pin table: the side is that of the nearest edge of the outline
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pin_file [file join $view_dir ${cell}_pins.csv]
set out [open $pin_file w]
puts $out "pin,direction,use,layer,side,x_um,y_um,shapes"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    puts $out "[$bterm getName],[$bterm getIoType],[$bterm getSigType],,,,,0"
    continue
  }

  # Place a supply pin by its layer only, since its straps run across the outline
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $out "[$bterm getName],[$bterm getIoType],[$bterm getSigType],$layer,,,,[llength $shapes]"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  puts $out [format "%s,%s,%s,%s,%s,%.3f,%.3f,%d" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
    $layer $side $x $y [llength $shapes]]
}
close $out
puts [format "write_abstract: wrote %s, outline %.3f x %.3f um" [file tail $pin_file] $width $height]
