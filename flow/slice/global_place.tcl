source [file dirname [info script]]/kit.tcl
read_db $::env(SLICE_DIR)/2_floorplan.odb
apply_kit_settings
read_sdc constraints/crx_slice_func.sdc

# the slice routes on M2 to M6, clocks from M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# synthesis buffers go, and repair buffers against the final placement
remove_buffers

# ci places without timing to stay within its time budget, the flow with it
# timing only weights the nets here, because buffers that were kept from early
# iterations stood in series on the worst paths once the cells had spread
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65
} else {
  global_placement -density 0.65
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(GPL_DB)
