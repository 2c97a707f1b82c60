set top_dir $::env(TOP_DIR)

# a kit warning about timing groups on output pins
suppress_message STA 1212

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

# port and gather registers
# The input registers and the decision output registers are placed beside
# their pins, and the gather registers of slices 5 to 7 in rows along the north
# edge of slice 5, under the partial sum. They are placed by hand and fixed
# because the placer's regions fail on this floorplan: each region is charged
# with the rowless area of the whole die and diverges (GPL-0304).
set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.054]
set buffer_band [ord::microns_to_dbu 2.16]
set row_ends {}
set hand_placed {}

proc registers_after {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

proc registers_before {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# the well taps already in each row
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# An instance goes to the first free site at or after x in its row, past the
# taps and the registers placed before it.
proc place_in_row {inst row x} {
  global row_ends site taken
  set box [$row getBBox]
  set x [expr {[$box xMin] + $site * int(ceil(double($x - [$box xMin]) / $site))}]
  if {[dict exists $row_ends $row] && [dict get $row_ends $row] > $x} {
    set x [dict get $row_ends $row]
  }
  set width [[$inst getMaster] getWidth]
  set blocked [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x $right
    }
  }
  if {$x + $width > [$box xMax]} {
    error "no room for [$inst getName] in [$row getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend ::hand_placed $inst
  dict set row_ends $row [expr {$x + $width}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set notch_x [expr {[[$block getDieArea] xMax] / 2}]
set notch_y [expr {[[$block getDieArea] yMax] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_centre $bterm] x y
  if {[regexp {^adc_data\[([0-9]+)\]$} $name -> bit] && $bit < 144} {
    set row [row_at [expr {$notch_x - $buffer_band}] $y]
    foreach inst [registers_after [get_ports $name]] {
      set width [[$inst getMaster] getWidth]
      place_in_row $inst $row [expr {[[$row getBBox] xMax] - $buffer_band - $width}]
    }
  } elseif {[string match dec_* $name]} {
    set row [row_at [expr {$x + $buffer_band}] $y]
    foreach inst [registers_before [get_ports $name]] {
      place_in_row $inst $row [expr {[[$row getBBox] xMin] + $buffer_band}]
    }
  }
}

# Symbols 6 to 15 land on three rows below the notch edge, in pin order.
set southeast_rows {}
foreach offset {1 2 3} {
  set y [expr {$notch_y - [ord::microns_to_dbu 1.08] - $buffer_band - $offset * [ord::microns_to_dbu 0.27] + 10}]
  lappend southeast_rows [row_at [expr {$notch_x + [ord::microns_to_dbu 10]}] $y]
}
set count 0
for {set bit 144} {$bit < 384} {incr bit} {
  lassign [pin_centre [$block findBTerm "adc_data\[$bit\]"]] x y
  foreach inst [registers_after [get_ports "adc_data\[$bit\]"]] {
    place_in_row $inst [lindex $southeast_rows [expr {$count % 3}]] [expr {$x - [[$inst getMaster] getWidth] / 2}]
    incr count
  }
}

# Two rows for each of slices 5, 6 and 7, the nearest for slice 5, above the
# first row, which the keep-out of the slice may cut.
set slice_top [[[$block findInst u_slice_5] getBBox] yMax]
foreach slice {5 6 7} {
  set rows {}
  foreach offset {0 1} {
    set y [expr {$slice_top + [ord::microns_to_dbu 1.35] + (2 * ($slice - 5) + $offset) * [ord::microns_to_dbu 0.27] + 10}]
    lappend rows [row_at [expr {$notch_x + [ord::microns_to_dbu 10]}] $y]
  }
  set anchored {}
  foreach iterm [[$block findInst u_slice_$slice] getITerms] {
    if {![string match grad* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    foreach inst [registers_after [get_pins u_slice_$slice/[[$iterm getMTerm] getName]]] {
      lappend anchored [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
  }
  set count 0
  foreach entry [lsort -integer -index 0 $anchored] {
    lassign $entry x inst
    place_in_row $inst [lindex $rows [expr {$count % 2}]] [expr {$x - [[$inst getMaster] getWidth] / 2}]
    incr count
  }
}

# port buffers
# buffer_ports leaves the clock input alone, and clk_core would then reach the
# generator's three enable registers with no buffer, so it gets one beside
# its pin.
buffer_ports -inputs -outputs
set clock_pin [[[ord::get_db_block] findBTerm clk_core] getBBox]
insert_buffer -net clk_core -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list [ord::dbu_to_microns [expr {[$clock_pin xMin] - [ord::microns_to_dbu 2.0]}]] [ord::dbu_to_microns [$clock_pin yMin]]] \
  -buffer_name clk_core_port -net_name clk_core_port

# global placement
global_placement -timing_driven -density 0.6
global_connect

# Placement resizes some of the fixed registers, so they are released to the
# legalizer, which keeps them beside their pins.
foreach inst $hand_placed {
  $inst setPlacementStatus PLACED
}

# repair and legalization
# The resizer leaves nets under case analysis alone, so test_mode and scan_en
# would reach their thousands of loads unbuffered. Their case analysis is
# lifted for the electrical repair and set again as the constraints have it.
proc repair_electrical {} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  global_connect
}

repair_electrical
repair_timing -setup -repair_tns 100
global_connect
detailed_placement

# A long net over a slice can take repeaters only in the channels, which the
# first repair misjudges before legalization, so it runs once more.
repair_electrical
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
