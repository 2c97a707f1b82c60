read_db $::env(IMAGE_DB)

# the offscreen display wrote no image unless the console printed something
# after read_db, so the instance count is printed first.
puts "instances: [llength [[ord::get_db_block] getInsts]]"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set width 1600
if {[info exists ::env(IMAGE_VIEW)] && $::env(IMAGE_VIEW) eq "routing"} {
  # routed view, signal wires over the cells, without fill
  gui::set_display_controls "Instances/Physical/*" visible false
  set width 1000
} else {
  # placement view, without the grid and the M6 supply pins
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/M6" visible false
}

set die [[ord::get_db_block] getDieArea]
set area {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $coordinate]
}
save_image -area $area -width $width [file normalize $::env(IMAGE_FILE)]
