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
# one repeater every so many microns of a new feed, as in the global route
# stage (flow/top/grt_clock.tcl)
set fix_tree_span 70.0
set fix_tree_repeater BUFx12f_ASAP7_75t_L
source [file dirname [info script]]/late_branches.tcl

proc fix_tree_renew_net {block old_name new_name skip} {
  return [late_branch_renew_net $block $old_name $new_name $skip]
}

# late branches (flow/top/late_branches.tcl)
late_branch_repair_routed $block "fix tree" late_branch $fix_tree_target $fix_tree_reach $fix_tree_wire_ps \
  $fix_tree_span $fix_tree_repeater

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
