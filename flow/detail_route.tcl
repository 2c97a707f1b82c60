source $::env(LEVEL_KIT)
read_db $::env(LEVEL_DIR)/5_1_grt.odb
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl

set reports $::env(LEVEL_DIR)/reports
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

write_db $::env(LEVEL_DIR)/5_2_route.odb
