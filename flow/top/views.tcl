source [file dirname [info script]]/kit.tcl
read_db $::env(VIEW_DB)
apply_kit_settings
source [file dirname [info script]]/layers.tcl
set corner [lindex $corners 0]
set dir $::env(VIEW_DIR)

# The view's constraints leave out the input driver, because
# write_timing_model counts the driving cell into every arc of the view.
set file [open constraints/thurso_crx_func.sdc]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text "" text] != 1} {
  error "constraints/thurso_crx_func.sdc does not set exactly one driving cell"
}
set sdc $dir/thurso_crx_func_${corner}_no_driver.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# parasitics first, since the port budgets pick their reference register by
# its clock arrival
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

# abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/thurso_crx.lef
}

# one corner a session, because a view written with several loaded takes the
# slow clock-to-output for every corner
write_timing_model -library_name thurso_crx_$corner -cell_name thurso_crx $dir/thurso_crx_$corner.lib
