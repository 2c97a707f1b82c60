read_db $::env(IMAGE_DB)
puts "instances: [llength [[ord::get_db_block] getInsts]]"

# routed view, signal wires over the cells, without supply nets and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set area {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [ord::dbu_to_microns $coordinate]
}
save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
