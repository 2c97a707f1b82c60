source [file dirname [info script]]/kit.tcl
read_db $::env(SLICE_DIR)/3_1_global_place.odb
apply_kit_settings
read_sdc constraints/crx_slice_func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# scan_en is held low by case analysis, and repair leaves such a net alone. It
# reaches every flop, so it is freed here to get a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(SLICE_DIR)/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold_paths.rpt

set summary [open $reports/3_place_summary.rpt w]
foreach clock {clk_core clk_div2} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min] 0] slack]
  puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $clock $worst $tns $hold]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $inst_area}]
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + $inst_area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "cells %d slvt_pct %.1f cell_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
  $cells [expr {100.0 * $slvt / $cells}] $area $core_area [expr {100 * ($area + $tap_area) / $core_area}]]
close $summary

write_db $::env(SLICE_DIR)/3_place.odb
