# Late branches of the top's register tree, and the slices' clock pins, on
# the routed wires
#
# Sourced by flow/top/fix_clock.tcl in the last repair stage's first session
# (SS, functional), on the ECO's routed database with its own extraction,
# ahead of the port register steps, which then see the new register mean.
#
# The specification allows 595 ps of insertion delay from the clk_core pin to
# any register. Flat timing of the final top of sign-off run 10 (SS) read two
# kinds of late registers:
# - 83 of the top's, up to 637.8 ps: input distribution registers in the
#   strip along the die's east edge, whose branch hangs from the fifth level
#   of the tree builder's tree. That tree runs down the central channel and
#   back up (clkbuf_1_0_0 at 212.9 ps to clkbuf_2_1_1 at 340.0 ps, 60 um
#   further on), and then two long-wire buffers carry it 250 um to the strip.
#   The west strip's branch is alike, with its registers up to 595.1 ps.
# - 798 of slice 5's, up to 603.8 ps. The tree stage matched the sixteen
#   slice pins on placement estimates to the latest of them, by up to five
#   buffers ahead of a pin's mouth buffer. Routed, the pins of slices 4 and
#   7, which have none, came 322.5 to 328.2 ps after the clk_core pin, and
#   slice 5's, behind five each, 372.5 and 383.8 ps.
#
# The register tree's late branches are fed from an earlier level of their
# own path, and the slices' pins lose match buffers until they are back
# within 12 ps of the latest pin that has none.

# each late branch's registers end 30 ps inside the specification's limit,
# for the route of the nets that change here
set fix_tree_target [expr {595.0 - 30.0}]
# a level further than this from the branch's head is not taken
# On the layout of 83a7983 the input distribution registers at the south end
# of the east strip hang from a long-wire buffer (wire18551) whose path's
# earlier levels stand 163 to 177 um away, in the central channel; with
# 120 um none was in reach and 108 registers stayed at 564.7 to 647.4 ps.
set fix_tree_reach 180.0
# wire delay per micron of a new branch wire, for the choice of the level;
# the placement estimate then times it (0.16 to 0.28 ps/um on the routed
# tree of run 10)
set fix_tree_wire_ps 0.25

proc fix_tree_location {block name} {
  lassign [[$block findInst $name] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A net whose pins change here gets a new name: it then has no extracted
# parasitics, so the sessions time it on placement estimates, and no wire or
# guide, so the stage's route gives it new ones (flow/top/fix_route.tcl).
# The pins of old_name but the skipped ones move to new_name, and old_name
# goes with its wire.
proc fix_tree_renew_net {block old_name new_name skip} {
  set old [$block findNet $old_name]
  set net [odb::dbNet_create $block $new_name]
  $net setSigType CLOCK
  foreach iterm [$old getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_full_name $pin] in $skip} continue
    disconnect_pin $old_name $pin
    connect_pin $new_name $pin
  }
  if {[llength [$old getBTerms]]} {
    error "net $old_name reaches a port"
  }
  odb::dbNet_destroy $old
  return $new_name
}

# The top's clk_core registers and the buffers above each: {pin arrival path},
# the path from the register's driver up through buffers to the first cell
# that is not one.
proc fix_tree_registers {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set path {}
    set load $pin
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} break
      lappend path [get_full_name $cell]
      set load [get_pins [get_full_name $cell]/A]
    }
    lappend registers [list $pin [get_property $pin arrival_max_rise] $path]
  }
  return $registers
}

# {min max count} of the register arrivals below each buffer
proc fix_tree_spans {registers} {
  set spans {}
  foreach register $registers {
    lassign $register pin arrival path
    foreach buffer $path {
      if {[dict exists $spans $buffer]} {
        lassign [dict get $spans $buffer] low high count
        dict set spans $buffer [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
      } else {
        dict set spans $buffer [list $arrival $arrival 1]
      }
    }
  }
  return $spans
}

# late branches
# A register later than the target marks its branch: the highest buffer on its
# path below which every register comes after the register mean, so that the
# branch, moved as a whole, ends no register early. The branch's head is then
# fed from the level of its own path, above its present driver and within
# reach, whose predicted arrival at the head comes latest without being
# later than the head needs; delay buffers beside the head then bring the
# branch's latest register up to within 25 ps of the target.
set fix_tree_mean [clk_core_register_mean]
set registers [fix_tree_registers]
set spans [fix_tree_spans $registers]
set slice_feeds [slice_feed_buffers $block]
set heads {}
foreach register $registers {
  lassign $register pin arrival path
  if {$arrival <= $fix_tree_target} continue
  set head ""
  foreach buffer $path {
    if {[dict exists $slice_feeds $buffer]} break
    if {[lindex [dict get $spans $buffer] 0] <= $fix_tree_mean} break
    set head $buffer
  }
  if {$head eq ""} {
    puts [format "fix tree: %s at %.1f ps is late, and no branch above it lies wholly after the mean" \
      [get_full_name $pin] $arrival]
    continue
  }
  dict set heads $head [lrange $path [expr {[lsearch -exact $path $head] + 1}] end]
}
puts [format "fix tree: register mean %.1f ps, %d late branches" $fix_tree_mean [dict size $heads]]

set branch 0
foreach head [dict keys $heads] {
  set above [dict get $heads $head]
  lassign [dict get $spans $head] low high count
  set head_pin [get_pins $head/A]
  set head_arrival [get_property $head_pin arrival_max_rise]
  set needed [expr {$head_arrival - ($high - $fix_tree_target)}]
  lassign [fix_tree_location $block $head] hx hy
  set best ""
  set earliest ""
  foreach level [lrange $above 1 end] {
    lassign [fix_tree_location $block $level] x y
    set distance [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$distance > $fix_tree_reach} continue
    # A level whose net also feeds the slices' chains (the root buffer) is
    # not taken: a new branch there moved every slice pin by about 20 ps
    # (trial on the layout of 83a7983, slice pin target 347.6 to 367.1 ps).
    set feeds_slice 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $level/Y]] -filter "direction==input"] {
      if {[dict exists $slice_feeds [get_full_name [get_cells -of_objects $load]]]} {
        set feeds_slice 1
      }
    }
    if {$feeds_slice} {
      puts "fix tree: $level also feeds the slices' chains, not taken"
      continue
    }
    set predicted [expr {[get_property [get_pins $level/Y] arrival_max_rise] + $fix_tree_wire_ps * $distance}]
    puts [format "fix tree: %s could feed %s, %.0f um away, %.1f ps predicted" $level $head $distance $predicted]
    if {$predicted <= $needed && ($best eq "" || $predicted > $best_predicted)} {
      set best $level
      set best_predicted $predicted
    }
    if {$earliest eq "" || $predicted < $earliest_predicted} {
      set earliest $level
      set earliest_predicted $predicted
    }
  }
  if {$best eq "" && $earliest ne "" && $earliest_predicted < $head_arrival - 10.0} {
    set best $earliest
    set best_predicted $earliest_predicted
  }
  puts [format "fix tree: branch %s, %d registers %.1f to %.1f ps, head at %.1f ps, needs %.1f ps" \
    $head $count $low $high $head_arrival $needed]
  if {$best eq ""} {
    puts "fix tree: no earlier level within [format %.0f $fix_tree_reach] um of $head, left as it is"
    continue
  }

  set old_net [get_full_name [get_nets -of_objects $head_pin]]
  set feed_net [get_full_name [get_nets -of_objects [get_pins $best/Y]]]
  disconnect_pin $old_net $head_pin
  connect_pin $feed_net $head_pin
  set was [fix_tree_renew_net $block $old_net late_branch_${branch}_was_net {}]
  if {[llength [get_pins -of_objects [get_nets $was] -filter "direction==input"]] == 0} {
    puts "fix tree: $was drives nothing now"
  }
  fix_tree_renew_net $block $feed_net late_branch_${branch}_feed_net {}
  puts [format "fix tree: %s now fed from %s (%.1f ps predicted)" $head $best $best_predicted]

  set pins [lmap register $registers {
    expr {[lsearch -exact [lindex $register 2] $head] >= 0 ? [lindex $register 0] : [continue]}
  }]
  for {set round 0} {$round <= 8} {incr round} {
    reset_parasitics
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "fix tree: branch %s, registers %.1f to %.1f ps" $head \
      [tcl::mathfunc::min {*}$arrivals] $latest]
    if {$fix_tree_target - $latest <= 25.0 || $round == 8} {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $head/A] \
      -location [list $hx $hy] -buffer_name late_branch_${branch}_delay_$round \
      -net_name late_branch_${branch}_delay_${round}_net
  }
  incr branch
}

# slice clock pins
# Each pin's match buffers stand between its mouth buffer and the slices'
# chain. The pins are read on the routed wires, and the latest of those with
# no match buffer is the target. A pin more than 12 ps after it loses its
# match buffers, the mouth's neighbour first, while that brings the pin
# nearer to the target; a buffer's gain is its own delay, since it stands
# beside the next one.
proc fix_tree_slice_pins {block} {
  set pins {}
  foreach inst [lsort -dictionary [lmap i [$block getInsts] {
      expr {[[$i getMaster] getName] eq "crx_slice" ? [$i getName] : [continue]}}]] {
    foreach clock {clk_core clk_div2} {
      lappend pins $inst/$clock
    }
  }
  return $pins
}

# the match buffers ahead of a slice pin's mouth buffer, the mouth's neighbour
# first
proc fix_tree_match_buffers {pin} {
  set buffers {}
  set mouth [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]]
  set load [get_pins [get_full_name $mouth]/A]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![regexp {^slice_[0-9]+_clk_(core|div2)_match_[0-9]+} $cell]} break
    lappend buffers $cell
    set load [get_pins $cell/A]
  }
  return $buffers
}

proc fix_tree_report_slice_pins {pins label} {
  puts "fix tree: slice pins, $label: [join [lmap pin $pins {format {%s %.1f} $pin [get_property [get_pins $pin] arrival_max_rise]}] {, }] ps"
}

set slice_pins [fix_tree_slice_pins $block]
fix_tree_report_slice_pins $slice_pins before
set target ""
foreach pin $slice_pins {
  if {[llength [fix_tree_match_buffers $pin]] == 0} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$target eq "" || $arrival > $target} {
      set target $arrival
    }
  }
}
if {$target eq ""} {
  puts "fix tree: every slice pin has match buffers, so there is no target; left as they are"
} else {
  puts [format "fix tree: slice pin target %.1f ps" $target]
  set removed 0
  foreach pin $slice_pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival - $target <= 12.0} continue
    set buffers [fix_tree_match_buffers $pin]
    set gains [lmap buffer $buffers {
      expr {[get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}
    }]
    foreach buffer $buffers gain $gains {
      if {abs($arrival - $gain - $target) >= abs($arrival - $target)} break
      set in_net [get_full_name [get_nets -of_objects [get_pins $buffer/A]]]
      set out_net [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
      set name [string map {u_ {} / _} $pin]_rematch_${removed}_net
      set net [fix_tree_renew_net $block $in_net $name [list $buffer/A]]
      foreach load [get_pins -of_objects [get_nets $out_net] -filter "direction==input"] {
        disconnect_pin $out_net $load
        connect_pin $net $load
      }
      odb::dbInst_destroy [$block findInst $buffer]
      odb::dbNet_destroy [$block findNet $out_net]
      puts [format "fix tree: %s at %.1f ps, %s goes (%.1f ps)" $pin $arrival $buffer $gain]
      set arrival [expr {$arrival - $gain}]
      incr removed
      if {$arrival - $target <= 12.0} break
    }
  }
  reset_parasitics
  fix_tree_report_slice_pins $slice_pins after
}
