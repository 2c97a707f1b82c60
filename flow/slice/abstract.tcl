# the views leave out the input driver, see the constraints
set ::abstract_view 1

source [file dirname [info script]]/kit.tcl
read_db $::env(ABSTRACT_DB)
apply_kit_settings
read_sdc constraints/crx_slice_func.sdc
estimate_parasitics -placement

# one corner a session, because a view written with several loaded takes the
# slow clock-to-output for every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/crx_slice.lef
}
write_timing_model -library_name crx_slice_$corner -cell_name crx_slice $::env(ABSTRACT_DIR)/crx_slice_$corner.lib
