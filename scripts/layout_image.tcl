# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(LAYOUT_DEF)
set image_file $::env(LAYOUT_IMAGE)
puts "layout_image: $def_file to $image_file"

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $def_file

# Frame the die, so that a marked copy of the picture can map microns to pixels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Hide the supply mesh, which covers the cells
save_image -width 1200 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $image_file
