set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures {}
set passes 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    lappend ::failures $message
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Each pin is given the die edge that its shape touches. The top has two more
# edges, the two inner edges of the notch.
proc pin_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($x0 - $::die_x0) < 0.001} {
        lappend edges west
      } elseif {abs($x1 - $::die_x1) < 0.001} {
        lappend edges east
      } elseif {abs($y0 - $::die_y0) < 0.001} {
        lappend edges south
      } elseif {abs($y1 - $::die_y1) < 0.001} {
        lappend edges north
      } elseif {[info exists ::notch_x] && abs($x1 - $::notch_x) < 0.001 && $y0 >= $::notch_y} {
        lappend edges notch_vertical
      } elseif {[info exists ::notch_x] && abs($y1 - $::notch_y) < 0.001 && $x0 >= $::notch_x} {
        lappend edges notch_horizontal
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc intersect {list allowed} {
  set inside {}
  set outside {}
  foreach item $list {
    if {$item in $allowed} {
      lappend inside $item
    } else {
      lappend outside $item
    }
  }
  return [list $inside $outside]
}

# Each rule is a port name pattern, an optional bit range and the edges it may
# use. Every signal port must match a rule.
proc check_pin_sides {rules} {
  set misplaced {}
  set unruled {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    if {$bit < 0} {
      set base $name
    }
    set allowed {}
    foreach rule $rules {
      lassign $rule pattern first last edges
      if {[string match $pattern $base] && ($first eq "" || ($bit >= $first && $bit <= $last))} {
        set allowed $edges
        break
      }
    }
    set edges [pin_edge $bterm]
    if {![llength $allowed]} {
      lappend unruled $name
    } elseif {![llength $edges] || [llength [lindex [intersect $edges $allowed] 1]]} {
      lappend misplaced "$name on [expr {[llength $edges] ? $edges : {no edge}}]"
    }
  }
  check {[llength $unruled] == 0} "ports with no pin side rule: [lrange $unruled 0 9]"
  check {[llength $misplaced] == 0} "[llength $misplaced] pins off their designed edge, first: [lrange $misplaced 0 4]"
}

set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set dbu [$block getDbUnitsPerMicron]

# cells and flops
set cell_area 0.0
set plain_flops {}
set synchronizer_flops {}
set floating_scan_enable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match SDFH* $name]} {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend floating_scan_enable [$inst getName]
    }
  } elseif {[string match DFFASR* $name]} {
    lappend synchronizer_flops [$inst getName]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend plain_flops "[$inst getName] ($name)"
  }
}
check {[llength $plain_flops] == 0} "[llength $plain_flops] flops are not scan flops, first: [lrange $plain_flops 0 4]"
check {[llength $floating_scan_enable] == 0} "[llength $floating_scan_enable] scan flops with SE unconnected"

# Only the synchronizers keep an asynchronous clear: two stages in each of
# u_core_reset, u_div4_reset and u_div2_request at the top, none in the slice.
set allowed_synchronizer_flops [dict get {top 6 slice 0} $level]
check {[llength $synchronizer_flops] <= $allowed_synchronizer_flops} \
  "[llength $synchronizer_flops] flops with an asynchronous clear, against $allowed_synchronizer_flops synchronizer stages"

# placement status
# At the floorplan only the macros and the cells placed by hand are placed.
set stage $::env(CHECK_STAGE)
set unplaced 0
foreach inst [$block getInsts] {
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {![$inst isPlaced] && ($stage eq "placement" || $fixed || [[$inst getMaster] isBlock])} {
    incr unplaced
  }
}
check {$unplaced == 0} "$unplaced instances are not placed at the $stage"

# row area and utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
puts [format "%s: %.1f um2 of cells in %.1f um2 of rows, %.1f%%" $level $cell_area $row_area [expr {100 * $utilization}]]
lassign [dict get {top {0.03 0.40} slice {0.50 0.70}} $level] low high
check {$utilization >= $low && $utilization <= $high} \
  [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# routing layers of the flow
# The stage scripts must keep signals and clocks at or below the level's top
# layer. The slice ends on M6 and the top on M7.
set top_layer [dict get {top M7 slice M6} $level]
set top_layer_number [string range $top_layer 1 end]
set scripts [glob [file join [file dirname [info script]] [dict get {top top slice slice} $level] *.tcl]]
set settings 0
foreach script $scripts {
  set file [open $script]
  set text [read $file]
  close $file
  # a layer above the top one may stand in the global route's range only with
  # no capacity, which keeps every signal below it
  set closed {}
  foreach {line layer} [regexp -all -inline -line {set_global_routing_layer_adjustment\s+M(\d+)\s+1\.0\s*$} $text] {
    lappend closed $layer
  }
  foreach {line highest} [regexp -all -inline -line {set_routing_layers.*-(?:signal|clock)\s+M\d+-M(\d+)} $text] {
    set open_layers {}
    for {set layer [expr {$top_layer_number + 1}]} {$layer <= $highest} {incr layer} {
      if {$layer ni $closed} {
        lappend open_layers M$layer
      }
    }
    check {[llength $open_layers] == 0} "[file tail $script] routes on $open_layers, above $top_layer"
    incr settings
  }
}
check {$settings > 0} "no set_routing_layers in the $level scripts"

# signal pins and wires stay at or below the top layer
set high_pins {}
set supply_layers {VDD {} VSS {}}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict lappend supply_layers [[$bterm getNet] getName] $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
        lappend high_pins "[$bterm getName] $layer"
      }
    }
  }
}
check {[llength $high_pins] == 0} "signal pins above $top_layer: [lrange $high_pins 0 4]"

set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer_number} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check {[llength $high_wires] == 0} "signal wires above $top_layer: [lrange $high_wires 0 4]"

# supply pins on the layer the level hands on
set supply_layer [dict get {top M9 slice M6} $level]
foreach net {VDD VSS} {
  set layers [lsort -unique [dict get $supply_layers $net]]
  check {$layers eq $supply_layer} "$net pins on {$layers}, not $supply_layer"
}

if {$level eq "slice"} {

  # slice outline
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  check {$aspect >= 1.0 && $aspect <= 2.0} [format "slice aspect %.2f outside 1 to 2" $aspect]

  # slice pin sides, in orientation N
  # The hxx gradients, the first quarter of the bus, leave on the west edge
  # for the side strip, and the rest face the engine on the south edge.
  set grad_bits 0
  foreach bterm [$block getBTerms] {
    if {[string match {grad\[*} [$bterm getName]]} {
      incr grad_bits
    }
  }
  set lateral [expr {$grad_bits / 4}]
  check {$grad_bits > 0} "the slice has no grad port"
  check_pin_sides [list \
    [list grad 0 [expr {$lateral - 1}] west] \
    [list grad $lateral [expr {$grad_bits - 1}] south] \
    {in_* "" "" east} \
    {dec_* "" "" west} \
    {* "" "" south}]

} else {

  # outline
  # The die is an L of six vertices whose missing northeast quarter is the
  # notch.
  set vector [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [um [$point getX]] [um [$point getY]]]
  }
  set points [lsort -unique $points]
  check {[llength $points] == 6} "die polygon has [llength $points] vertices, not 6"
  foreach point $points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
      set notch_x $x
      set notch_y $y
    }
  }
  check {[info exists notch_x]} "die polygon has no inner corner"
  if {[info exists notch_x]} {
    check {abs(2 * $notch_x - $die_x1) < 0.01 && abs(2 * $notch_y - $die_y1) < 0.01} \
      "notch corner at ($notch_x, $notch_y) is not the die centre"
  }

  # macros
  set slices {}
  set rams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      crx_slice {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set slices $index $inst
      }
      fakeram_256x64 {
        lappend rams $inst
      }
    }
  }
  check {[dict size $slices] == 8} "[dict size $slices] crx_slice instances, not 8"
  check {[llength $rams] == 4} "[llength $rams] fakeram_256x64 instances, not 4"

  # slice orientation, column and stacking
  # Slices 0 to 2 are N in the northwest column, 3 to 7 FS, so that the edge
  # with the tap bus faces the elbow or the southeast strip.
  set columns {{0 1 2} {3 4} {5 6 7}}
  dict for {index inst} $slices {
    set expected [expr {$index <= 2 ? "R0" : "MX"}]
    check {[$inst getOrient] eq $expected} "[$inst getName] is [$inst getOrient], not $expected"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is not fixed"
  }
  foreach column $columns {
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
      if {![dict exists $slices $upper] || ![dict exists $slices $lower]} {
        continue
      }
      lassign [box_um [[dict get $slices $upper] getBBox]] ux0 uy0 ux1 uy1
      lassign [box_um [[dict get $slices $lower] getBBox]] lx0 ly0 lx1 ly1
      check {$uy0 > $ly1} "slices $upper and $lower overlap or are out of order"
      check {abs($ux0 - $lx0) < 0.01} "slices $upper and $lower are not in one column"
    }
  }

  # channels between facing slices
  # Two slices face each other where their spans overlap on one axis and no
  # other macro stands in the space between them. Every such space is a
  # channel and may be at most 12 um wide.
  set macros [concat [dict values $slices] $rams]
  set facing 0
  foreach first [lsort -integer [dict keys $slices]] {
    foreach second [lsort -integer [dict keys $slices]] {
      if {$second <= $first} {
        continue
      }
      lassign [box_um [[dict get $slices $first] getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [[dict get $slices $second] getBBox]] bx0 by0 bx1 by1
      if {min($ax1, $bx1) - max($ax0, $bx0) > 0.01} {
        set space [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } elseif {min($ay1, $by1) - max($ay0, $by0) > 0.01} {
        set space [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        continue
      }
      lassign $space sx0 sy0 sx1 sy1
      set blocked 0
      foreach macro $macros {
        if {$macro eq [dict get $slices $first] || $macro eq [dict get $slices $second]} {
          continue
        }
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$mx0 < $sx1 && $mx1 > $sx0 && $my0 < $sy1 && $my1 > $sy0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      if {min($ax1, $bx1) - max($ax0, $bx0) > 0.01} {
        set width [expr {$sy1 - $sy0}]
      } else {
        set width [expr {$sx1 - $sx0}]
      }
      incr facing
      check {$width > 0 && $width <= 12.0} [format "channel between slices %s and %s is %.2f um" $first $second $width]
    }
  }
  check {$facing >= 7} "$facing pairs of facing slices, fewer than the 7 of the three columns"
  foreach {index quarter} {0 northwest 1 northwest 2 northwest 3 southwest 4 southwest 5 southeast 6 southeast 7 southeast} {
    if {![dict exists $slices $index] || ![info exists notch_x]} {
      continue
    }
    lassign [box_um [[dict get $slices $index] getBBox]] x0 y0 x1 y1
    switch $quarter {
      northwest { set inside [expr {$x1 <= $notch_x && $y0 >= $notch_y}] }
      southwest { set inside [expr {$x1 <= $notch_x && $y1 <= $notch_y}] }
      southeast { set inside [expr {$x0 >= $notch_x && $y1 <= $notch_y}] }
    }
    check {$inside} "slice $index is not in the $quarter quarter"
  }
  set slice_master [[ord::get_db] findMaster crx_slice]
  set aspect [expr {double([$slice_master getWidth]) / [$slice_master getHeight]}]
  check {$aspect >= 1.0 && $aspect <= 2.0} [format "slice abstract aspect %.2f outside 1 to 2" $aspect]

  # history macros
  # Each has its pins on its west edge in R0 and on its east edge in MY. The
  # pin edge must face at least 10 um of free rows for the history controller
  # and the hold buffers, and no other macro may come closer.
  set macros [concat [dict values $slices] $rams]
  foreach ram $rams {
    set orientation [$ram getOrient]
    check {$orientation in {R0 MY}} "[$ram getName] is $orientation, so its pins do not face a side"
    check {[$ram getPlacementStatus] in {FIRM LOCKED COVER}} "[$ram getName] is not fixed"
    lassign [box_um [$ram getBBox]] x0 y0 x1 y1
    set gap 1e9
    foreach other $macros {
      if {$other eq $ram} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1} {
        continue
      }
      if {$orientation eq "R0" && $ox1 <= $x0} {
        set gap [expr {min($gap, $x0 - $ox1)}]
      } elseif {$orientation eq "MY" && $ox0 >= $x1} {
        set gap [expr {min($gap, $ox0 - $x1)}]
      }
    }
    if {$orientation eq "R0"} {
      set gap [expr {min($gap, $x0 - $die_x0)}]
    }
    check {$gap >= 10.0} [format "%s has %.1f um before its pin edge" [$ram getName] $gap]
  }

  # keep-outs
  # No row may come within 1 um of a macro, and the channels between stacked
  # slices carry soft placement blockages.
  set row_overlaps {}
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach macro $macros {
      lassign [box_um [$macro getBBox]] x0 y0 x1 y1
      if {$rx0 < $x1 + 1.0 && $rx1 > $x0 - 1.0 && $ry0 < $y1 + 1.0 && $ry1 > $y0 - 1.0} {
        lappend row_overlaps "[$row getName] at [$macro getName]"
      }
    }
  }
  check {[llength $row_overlaps] == 0} "[llength $row_overlaps] rows inside a macro keep-out, first: [lrange $row_overlaps 0 2]"
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  check {$soft >= 5} "$soft soft blockages, not one in each of the 5 slice channels"

  # top pin sides
  check_pin_sides [list \
    {adc_data 0 143 notch_vertical} \
    {adc_data 144 383 notch_horizontal} \
    {adc_valid "" "" {notch_vertical notch_horizontal}} \
    {clk_core "" "" {notch_vertical notch_horizontal}} \
    {dec_* "" "" west} \
    {cfg_* "" "" south} \
    {rst_* "" "" south} \
    {scan_in 0 11 west} \
    {scan_out 0 11 west} \
    {scan_* "" "" south} \
    {test_mode "" "" south}]
  if {[info exists notch_x]} {
    set clock [$block findBTerm clk_core]
    set near 0
    foreach bpin [$clock getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        set near [expr {abs($x1 - $notch_x) + abs($y0 - $notch_y) < 10.0 || abs($x0 - $notch_x) + abs($y1 - $notch_y) < 10.0}]
      }
    }
    check {$near} "clk_core is not within 10 um of the notch corner"
  }
}

puts [format "floorplan check of %s (%s): %d passed, %d failed" $level [file tail $::env(CHECK_DB)] $passes [llength $failures]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
