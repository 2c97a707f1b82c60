read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
source [file dirname [info script]]/kit.tcl
read_verilog $::env(SLICE_DIR)/1_synth.v
link_design crx_slice
apply_kit_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# DFFHQN has no scan twin that swapMaster accepts, so each flop is rebuilt as
# SDFH under its own name. SI is tied low until the chains are stitched.
set scan_enable [$block findNet scan_en]
set tie_net [odb::dbNet_create $block scan_tie_lo]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
[$tie findITerm L] connect $tie_net
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan flops: $swapped"
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# outline
# the core holds the cells at 56% with the width 1.9 times the height, because
# a wide slice has more M7 tracks over it for the buses of the top.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization 0.56
set aspect 1.9
set row 0.27
set site 0.054
set core_height [expr {2 * $row * ceil(sqrt($cell_area / $utilization / $aspect) / (2 * $row))}]
set core_width [expr {4 * $site * ceil($cell_area / $utilization / $core_height / (4 * $site))}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# well taps
# a distance of 25 puts a tap every 50 um in each row, offset by 25 um in the
# next, so no cell is further than 25 um from a tap against the 30 um rule.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set widest_gap 0
dict for {y centres} $rows {
  set centres [lsort -integer $centres]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    set widest_gap [expr {max($widest_gap, $right - $left)}]
  }
}
set tap_reach [expr {$widest_gap / 2.0 / $dbu}]
puts [format "farthest cell from a tap: %.1f um" $tap_reach]
if {$tap_reach > 30} {
  error "tap spacing leaves cells beyond 30 um"
}

# power grid
# M1 and M2 rails, M5 straps, and M6 straps that are also the supply pins for
# the M7 straps of the top. M3 stays free for the multiplier arrays.
# The M5 straps stand 3.6 um apart: at 10.8 um the slice, which takes 23 mW,
# dropped 0.69% against 0.5%, and a solve on that layout gave 0.45% at 5.4 um
# and 0.22% at 3.6 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 2.7
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
pdngen

# pins
# in orientation N the south edge faces the engine. It carries the tap bus and
# the gradients of filters hxy, hyx and hyy, coefficient by coefficient, with
# the clocks, resets, scan and configuration at its centre. The gradients of hxx
# leave on the west edge for the side strip, next to the decisions, and the
# samples enter on the east edge from the input strip.
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend found [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc place_row {names edge start pitch} {
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set size [expr {$edge in {south north} ? {0.024 0.2} : {0.2 0.024}}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set top [expr {double([$die yMax]) / $dbu}]
  set right [expr {double([$die xMax]) / $dbu}]
  set position $start
  foreach name $names {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $top] }
      west { set location [list 0 $position] }
      east { set location [list $right $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set taps [bits taps]
set grad [bits grad]
set coefficients [expr {[llength $taps] / 10}]
set lateral_coefficients [expr {$coefficients / 4}]

set south_groups {}
for {set i 0} {$i < $coefficients} {incr i} {
  set group [lrange $taps [expr {10 * $i}] [expr {10 * $i + 9}]]
  if {$i >= $lateral_coefficients} {
    lappend group {*}[lrange $grad [expr {12 * $i}] [expr {12 * $i + 11}]]
  }
  lappend south_groups $group
}
set control [concat [bits phasor] adapt_en interval [bits grad_rule] [bits ref_amp] [bits err_thresh] \
  core_rst_n scan_en [bits scan_in] clk_core clk_div2 [bits scan_out] div2_rst_n \
  grad_valid [bits stat_phase] [bits stat_errors] [bits stat_words]]

# the control group goes in at the coefficient boundary nearest the centre
set south_count [expr {[llength [join $south_groups]] + [llength $control]}]
set before 0
set split 0
foreach group $south_groups {
  if {$before + [llength $group] + [llength $control] / 2 > $south_count / 2} {
    break
  }
  incr before [llength $group]
  incr split
}
set south [concat [join [lrange $south_groups 0 [expr {$split - 1}]]] $control [join [lrange $south_groups $split end]]]

# pins on a pitch of three M7 tracks or more, spread over the south edge
set corner 2.0
set track 0.048
set south_pitch [expr {$track * floor(($die_width - 2 * $corner) / [llength $south] / $track)}]
if {$south_pitch < 2 * $track} {
  error "[llength $south] pins do not fit on the south edge of $die_width um"
}
# pins are snapped to their tracks on purpose
suppress_message PPL 70
place_row $south south $corner $south_pitch

set side_pitch 0.192
set samples [concat in_valid [bits in_index] [bits in_samples]]
place_row $samples east [expr {($die_height - $side_pitch * [llength $samples]) / 2}] $side_pitch
place_row [lrange $grad 0 [expr {12 * $lateral_coefficients - 1}]] west $corner $side_pitch
set decisions [concat dec_valid [bits dec_bits]]
place_row $decisions west [expr {($die_height - $side_pitch * [llength $decisions]) / 2}] $side_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $::env(SLICE_DIR)/2_floorplan.odb
