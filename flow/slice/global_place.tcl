source [file dirname [info script]]/kit.tcl
read_db $::env(SLICE_DIR)/2_floorplan.odb
apply_kit_settings
read_sdc constraints/crx_slice_func.sdc

# the slice routes on M2 to M6, clocks from M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ci places without timing to stay within its time budget, the flow with it
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density 0.65
} else {
  global_placement -density 0.65
}

# buffers kept from timing-driven placement need their supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(GPL_DB)
