source [file dirname [info script]]/kit.tcl
read_db $::env(CTS_DB_IN)
apply_kit_settings
source [file dirname [info script]]/layers.tcl
read_sdc constraints/crx_slice_func.sdc

# clock trees
# Both clocks enter at the middle of the south edge. The buffers are LVT, so the
# tree adds nothing to the SLVT share, and the wire model is M5's.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# balance clk_div2 against clk_core
# Every crossing between the two has one clk_core period, so the trees must
# arrive together. The tree builder balances each clock alone. The earlier one
# gets delay buffers at its root until the mean arrivals at the flops agree.
set ::clock_tree_built 1
read_sdc constraints/crx_slice_func.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../clock_balance.tcl
balance_clock_roots {clk_core clk_core clk_div2 clk_div2} BUFx4_ASAP7_75t_L 8.0 6

# timing repair with the tree in place
# the constraints are read again, so that the port budgets follow the tree
read_sdc constraints/crx_slice_func.sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 15

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $::env(SLICE_DIR)/reports
report_clock_latency > $reports/4_cts_latency.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(CTS_DB_OUT)
