# route of the ECO
# The ECO's incremental route on the routed top stopped on DRT-1231 (a scan
# enable pin left with no access point beside the moved cells), and a route
# made again in that session from the saved guides ended with 1,801 markers.
# The repaired placement is therefore routed afresh here, as the route stage
# does: new cells are legalized with the others locked, every signal wire
# goes, and global and detailed routing start over.
source $::env(LEVEL_KIT)
read_db $::env(ECO_DB_IN)
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl
source $::env(ECO_BEFORE_IN)

# new and resized cells move, the rest stay
set block [ord::get_db_block]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco route: $changed cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

set reports $::env(LEVEL_DIR)/reports
global_routing_layers
global_route -congestion_iterations 100 -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose
source [file dirname $::env(LEVEL_KIT)]/layers.tcl
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)

write_db $::env(LEVEL_DIR)/5_3_eco.odb
