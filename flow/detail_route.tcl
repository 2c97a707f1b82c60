source $::env(LEVEL_KIT)
read_db $::env(LEVEL_DIR)/5_1_grt.odb
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl

# DROUTE_END_ITER, where a level sets it, ends the search after that many
# iterations so that the database is saved and the markers left are
# repaired by the ECO stage's route
set route_args {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}

set reports $::env(LEVEL_DIR)/reports
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -save_guide_updates \
  -verbose 1 \
  {*}$route_args

write_db $::env(LEVEL_DIR)/5_2_route.odb
