read_db $::env(BUMP_DB)
set block [ord::get_db_block]

# bump grid
# Bumps stand on a 50 um grid, VDD and VSS alternating like a checkerboard,
# and each feeds the M9 straps of its net under its 25 um pad.
set pitch 50.0
set pad 25.0
set offset 25.0

proc strap_boxes {block net_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

set straps(VDD) [strap_boxes $block VDD]
set straps(VSS) [strap_boxes $block VSS]
foreach net {VDD VSS} {
  if {[llength $straps($net)] == 0} {
    error "no M9 straps on $net"
  }
}

# a pad must lie inside the L outline
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]
}

proc inside_outline {outline x y} {
  set inside 0
  set count [expr {[llength $outline] / 2}]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $outline [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Three points on every strap of the bump's net that crosses the pad, so that
# no bump is a single point of current.
set map {}
set sources(VDD) {}
set sources(VSS) {}
for {set row 0} {$offset + $row * $pitch < $die_height} {incr row} {
  set y [expr {$offset + $row * $pitch}]
  for {set column 0} {$offset + $column * $pitch < $die_width} {incr column} {
    set x [expr {$offset + $column * $pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set half [expr {$pad / 2.0}]
    set inside 1
    foreach {dx dy} [list -$half -$half $half -$half -$half $half $half $half] {
      set inside [expr {$inside && [inside_outline $outline [expr {$x + $dx}] [expr {$y + $dy}]]}]
    }
    if {!$inside} {
      continue
    }
    set points {}
    foreach box $straps($net) {
      lassign $box x0 y0 x1 y1
      set strap_x [expr {($x0 + $x1) / 2.0}]
      if {abs($strap_x - $x) > $pad / 2.0} {
        continue
      }
      foreach dy {-8.0 0.0 8.0} {
        set point_y [expr {$y + $dy}]
        if {$point_y > $y0 && $point_y < $y1} {
          lappend points [list $strap_x $point_y]
        }
      }
    }
    if {[llength $points] < 3} {
      continue
    }
    set name [format "%c%d" [expr {65 + $row}] [expr {$column + 1}]]
    lappend map [list $name $net $x $y [llength $points]]
    foreach point $points {
      lappend sources($net) $point
    }
  }
}

# outputs
set out [open $::env(BUMP_MAP) w]
puts $out "bump net x_um y_um points"
foreach bump $map {
  puts $out [join $bump " "]
}
close $out

set out [open $::env(BUMP_TOML) w]
puts $out "# written by flow/top/bumps.tcl from the top's power grid, do not edit"
foreach net {VDD VSS} {
  set items {}
  foreach point $sources($net) {
    lappend items [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $out "sources.$net = \[[join $items {, }]\]"
}
close $out
puts "bumps: [llength $map], points VDD [llength $sources(VDD)] VSS [llength $sources(VSS)]"
