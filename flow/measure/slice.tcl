source $::env(LEVEL_KIT)
source [file dirname [info script]]/clock_tree.tcl
tighten_limits

set corner $::env(VIEW_CORNER)
set sdc_file $::env(MEASURE_SDC)
set mode [lindex [split [file rootname [file tail $sdc_file]] _] end]
set title "crx_slice $mode $corner"

read_db $::env(MEASURE_DB)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
puts "\n$title"

# insertion, skew and match in the functional mode
if {$mode eq "func"} {
  set sinks [clock_sinks crx_slice]
  report_insertion $sinks {clk_core clk_div2} [dict get $limits skew_slice]
  puts ""
  match_header
  report_match $sinks crx_slice {}
  puts ""
}

report_clock_slew $sdc_file

# cells and utilization
# Fill, decap and tap cells are not counted as cells. Taps are counted in the
# utilization, as the floorplan counts them.
set block [ord::get_db_block]
set cells 0
set slvt 0
set used_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set slvt_percent [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * $used_area / $core_area}]
puts [format "cells %d, SLVT %d (%.1f%%, limit %s%%), utilization %.1f%% (placement started at 56%%)" \
  $cells $slvt $slvt_percent [dict get $limits slvt_percent] $utilization]
judge "SLVT share of crx_slice (%)" $slvt_percent [dict get $limits slvt_percent]

finish $title
