source $::env(LEVEL_KIT)
read_db $::env(LEVEL_DIR)/4_cts.odb
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl
if {[info procs global_routing_layers] ne ""} {
  global_routing_layers
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# routing
# global_route stops on overflow, so a checkpoint from here has none.
set reports $::env(LEVEL_DIR)/reports
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# a level's own clock changes on the global route (GRT_CLOCK), ahead of the
# repairs, which route the nets that they change again incrementally
if {[info exists ::env(GRT_CLOCK)] && $::env(GRT_CLOCK) ne ""} {
  source $::env(GRT_CLOCK)
}

# repair on routed parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 12

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_1_grt_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(LEVEL_DIR)/5_1_grt.odb
