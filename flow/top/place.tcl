set top_dir $::env(TOP_DIR)
read_db $top_dir/2_3_pdn.odb

foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(RAM_LIB)
read_liberty $::env(SLICE_VIEWS)/crx_slice_SS.lib
read_sdc [lindex $::env(TOP_SDC) 0]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
if {"SLVT" ni $::env(TOP_VT)} {
  set_dont_use *_ASAP7_75t_SL
}

source $::env(PLATFORM_DIR)/setRC.tcl
# clock nets will be routed on M5, whose resistance is far below the platform estimate
set_wire_rc -clock -layer M5

# the top routes signals on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# port buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density 0.6
global_connect

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $top_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

set summary [open $reports/3_place_summary.rpt w]
foreach clock {clk_core clk_div2 clk_div4 cfg_clk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max] 0] slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min] 0] slack]
  puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $clock $worst $tns $hold]
}

set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# free area is the polygon of rows that the macros left
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts $summary [format "cells %d scan_flops %d slvt_pct %.1f cell_area_um2 %.1f row_area_um2 %.1f utilization_pct %.1f" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area $free [expr {100 * $area / $free}]]
close $summary

write_db $top_dir/3_place.odb
write_def $top_dir/3_place.def
