# the views leave out the input driver, see the constraints
set ::abstract_view 1

source [file dirname [info script]]/kit.tcl
read_db $::env(ABSTRACT_DB)
apply_kit_settings
# before the tree the clocks are ideal, after it the views carry its latency
set ::clock_tree_built [expr {$::env(ABSTRACT_CLOCKS) eq "propagated"}]
read_sdc constraints/crx_slice_func.sdc
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# one corner a session, because a view written with several loaded takes the
# slow clock-to-output for every corner
if {$corner eq "SS"} {
  set lef $::env(ABSTRACT_DIR)/crx_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef.tmp

  # the slice is placed mirrored as well as upright, which the LEF must allow
  set file [open $lef.tmp]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS BLOCK line in the abstract"
  }

  # The obstructions stop at the highest row, which leaves the margin above it
  # open to the top's router, although the slice's straps cross it. Each
  # obstruction is made as large as the outline.
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "no SIZE line in the abstract"
  }
  set obstructions [regsub -all {RECT\s+0 0 [0-9.]+ [0-9.]+ ;} \
    [string range $text [string first "  OBS" $text] end] "RECT  0 0 $width $height ;"]
  set text [string range $text 0 [expr {[string first "  OBS" $text] - 1}]]$obstructions
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  file delete $lef.tmp
}
write_timing_model -library_name crx_slice_$corner -cell_name crx_slice $::env(ABSTRACT_DIR)/crx_slice_$corner.lib
