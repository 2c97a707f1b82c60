set top_dir $::env(TOP_DIR)
read_db $top_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

proc slice_box {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "crx_slice" && [regexp "(^|\\D)$index\\D*$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  error "no crx_slice instance with index $index"
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pins go in a row from a start point, one pitch apart, on a horizontal layer
# for the vertical edges and a vertical layer for the horizontal ones. The
# start is put on a track, and the pitches are whole tracks.
set placed {}
proc place_row {names edge layer start step} {
  set track_offset 0.012
  set track_pitch 0.048
  set position [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    switch $edge {
      notch_vertical {
        set location [list [expr {$::pin_x($edge) - 0.15}] $position]
      }
      west {
        set location [list [expr {$::pin_x($edge) + 0.15}] $position]
      }
      notch_horizontal {
        set location [list $position [expr {$::pin_y($edge) - 0.15}]]
      }
      south {
        set location [list $position [expr {$::pin_y($edge) + 0.15}]]
      }
    }
    if {$edge in {notch_vertical west}} {
      set size {0.3 0.024}
    } else {
      set size {0.024 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    if {$edge in {notch_vertical west}} {
      lappend ::placed [list $name $edge $layer $::pin_x($edge) $position]
    } else {
      lappend ::placed [list $name $edge $layer $position $::pin_y($edge)]
    }
    set position [expr {$position + $step}]
  }
}

set pin_x(notch_vertical) $notch_x
set pin_x(west) 0
set pin_y(notch_horizontal) $notch_y
set pin_y(south) 0

# adc symbols 0 to 5 beside slices 0 to 2
# Each slice takes its two output symbols from pins spread over its own height,
# symbol 0 at the north end.
set symbol_pitch 0.96
for {set slice 0} {$slice < 3} {incr slice} {
  lassign [slice_box $slice] x0 y0 x1 y1
  set first [expr {48 * $slice}]
  set names [bits adc_data $first [expr {$first + 47}]]
  set span [expr {47 * $symbol_pitch}]
  set top [expr {($y0 + $y1 + $span) / 2}]
  place_row $names notch_vertical M4 $top -$symbol_pitch
}

# adc symbols 6 to 15 on the horizontal edge
# Symbols 6 to 9 feed slices 3 and 4 west of the notch, so they lead from the
# corner.
set horizontal_pitch 0.48
place_row [bits adc_data 144 383] notch_horizontal M5 [expr {$notch_x + 6.0}] $horizontal_pitch

# clock and valid at the notch corner
place_row {clk_core} notch_vertical M4 [expr {$notch_y + 2.0}] 0
place_row {adc_valid} notch_horizontal M5 [expr {$notch_x + 2.0}] 0

# decisions on the west edge beside the decision strip
lassign [slice_box 3] x0 y0 x1 y1
lassign [slice_box 4] x0 bottom x1 y1
set decision_pitch 0.96
set names [concat dec_valid [bits dec_data 0 63]]
set span [expr {64 * $decision_pitch}]
place_row $names west M4 [expr {($y0 + $bottom + $span) / 2 + 32 * $decision_pitch}] -$decision_pitch

# scan pins of slices 0 to 2
# In the functional mode a chain's last flop is timed to its scan_out pin on
# clk_core. From the northern slices to the south edge that wire missed by
# 215 ps, so these slices' scan pins go on the west edge, in the channel
# below each slice, where the slice's own scan pins are.
for {set slice 0} {$slice < 3} {incr slice} {
  lassign [slice_box $slice] x0 y0 x1 y1
  set names {}
  for {set chain [expr {4 * $slice}]} {$chain < 4 * $slice + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_row $names west M4 [expr {$y0 - 4.0 + 4 * 0.192}] -0.192
}

# south edge
# Scan pins of the other slices and of the top sit under the southern slices.
set south_pitch 0.192
lassign [slice_box 4] x0 y0 x1 y1
set west_scan {}
for {set chain 12} {$chain < 20} {incr chain} {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $west_scan south M5 [expr {$x0 + 10.0}] $south_pitch

lassign [slice_box 7] x0 y0 x1 y1
set east_scan {}
for {set chain 20} {$chain < 32} {incr chain} {
  lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $east_scan south M5 [expr {$x1 - 10.0 - [llength $east_scan] * $south_pitch}] $south_pitch

# Resets, test and the clocks sit at the foot of the channel between the
# southern columns, the shortest way to the elbow and to the clock generator.
# The configuration data and handshake lie under the southwest column's west
# strip instead: in the channel their wires left the global route with
# overflow along its edges. cfg_clk, a sink of the clk_div4 tree, stays in the
# channel, because at the die's southwest corner it made that tree 360 ps
# later.
set control {rst_core_n rst_div2_n rst_div4_n test_mode scan_en scan_clk cfg_clk}
lassign [slice_box 4] x0 y0 channel_west y1
lassign [slice_box 7] channel_east y0 x1 y1
set span [expr {([llength $control] - 1) * $south_pitch}]
place_row $control south M5 [expr {($channel_west + $channel_east - $span) / 2}] $south_pitch

set configuration [concat cfg_in_valid cfg_in_ready [bits cfg_in_data 0 31] \
  cfg_out_valid cfg_out_ready [bits cfg_out_data 0 31]]
lassign [slice_box 4] strip_east y0 x1 y1
set span [expr {([llength $configuration] - 1) * $south_pitch}]
if {$span > $strip_east - 4.0} {
  error [format "configuration pins span %.2f um, more than the %.2f um west strip" $span $strip_east]
}
place_row $configuration south M5 [expr {($strip_east - $span) / 2}] $south_pitch

# every port placed
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin: $missing"
}

# notch pin order
# Written from the corner at the top of the vertical edge down to the notch
# corner and then east along the horizontal edge.
set notch {}
foreach entry $placed {
  lassign $entry name edge layer x y
  if {$edge eq "notch_vertical"} {
    lappend notch [list [expr {$die_height - $y}] $name $edge $layer $x $y]
  } elseif {$edge eq "notch_horizontal"} {
    lappend notch [list [expr {$notch_y + $x}] $name $edge $layer $x $y]
  }
}
set file [open $top_dir/notch_pin_order.txt w]
set order 0
foreach entry [lsort -real -index 0 $notch] {
  lassign $entry distance name edge layer x y
  puts $file [format "%4d %-16s %-16s %s %9.3f %9.3f" $order $name $edge $layer $x $y]
  incr order
}
close $file

write_db $top_dir/2_2_pins.odb
