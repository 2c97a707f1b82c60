# Late branches of the top's register trees on the global route
#
# Sourced by flow/global_route.tcl at the top (GRT_CLOCK), after the first
# global route and ahead of the repairs, at SS.
#
# The tree stage times the trees on placement estimates, where the branch
# of the input distribution registers at the south end of the east strip
# stayed within the insertion limit. Routed (layout of 83a7983), that
# branch's 84 registers came 614.9 to 660.5 ps after the clk_core pin at SS,
# against 595 ps: the tree builder's tree runs down the central channel and
# back up, and two long-wire buffers then carry it to the strip. The last
# repair stage fed such branches from an earlier level of their path on the
# ECO's routed database, but a feed made there is itself timed on placement
# estimates and routed without the rest (sign-off run 15). Here the global
# route's wires, with their detours and layers, time the trees before the
# detailed route, and a late branch is fed from an earlier level of its path
# (flow/top/late_branches.tcl), with repeaters along a long feed; the
# changed nets are routed again incrementally and timed once more.
#
# Two kinds of branch count as late:
# - clk_core registers after 565 ps, 30 ps inside the insertion limit, for
#   the detailed route;
# - clk_div2 registers on port paths more than 70 ps after their clock's
#   register mean, against sign-off's 94.1 ps (5% of the period):
#   u_tap_update.gather_grad_q[4][180] read 566.6 ps at SS against a mean of
#   about 440 ps in sign-off run 15, at the end of two long-wire buffers.
#   Such a branch is aimed at 40 ps after the mean.
# A branch whose registers then end more than 25 ps before its aim gets
# delay buffers beside its head, at most eight.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/feeds.tcl
source [file dirname [info script]]/ports.tcl
source [file dirname [info script]]/late_branches.tcl
set grt_clock_reports $::env(LEVEL_DIR)/reports

set grt_clock_core_target [expr {595.0 - 30.0}]
set grt_clock_div2_late 70.0
set grt_clock_div2_aim 40.0
# a level further than this from the branch's head is not taken (on the
# layout of 83a7983 the east strip's branch head had its earlier levels 163
# to 177 um away)
set grt_clock_reach 180.0
# wire delay per micron of a new feed, for the choice of the level (0.16 to
# 0.28 ps/um on the routed tree of run 10)
set grt_clock_wire_ps 0.25
# one repeater every so many microns of a new feed; the tree builder's own
# long-wire buffers stood 88 and 250 um apart with 147 ps of slew at each
# end (run 10)
set grt_clock_span 70.0
set grt_clock_repeater BUFx12f_ASAP7_75t_L

# clk_div2's registers on port paths, as a dict of their names
proc grt_clock_div2_ports {} {
  set pins {}
  foreach pin [port_clock_pins clk_div2 {adc_data[*] adc_valid scan_in[*]} {dec_data[*] dec_valid scan_out[*]}] {
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}

proc grt_clock_mean {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [lindex $register 1]}]
  }
  return [expr {$total / [llength $registers]}]
}

# one line a clock, and every register's arrival into the report file
proc grt_clock_report {label file core_target div2_ports} {
  puts $file "# $label"
  foreach clock {clk_core clk_div2 clk_div4} {
    set registers [late_branch_registers $clock]
    set arrivals [lmap register $registers {lindex $register 1}]
    set late [llength [lmap a $arrivals {expr {$a > $core_target ? 1 : [continue]}}]]
    set over [llength [lmap a $arrivals {expr {$a > 595.0 ? 1 : [continue]}}]]
    set line [format "%s: %d registers, mean %.1f ps, %.1f to %.1f ps, %d after %.0f ps, %d after 595 ps" \
      $clock [llength $registers] [grt_clock_mean $registers] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $late $core_target $over]
    if {$clock eq "clk_div2"} {
      set mean [grt_clock_mean $registers]
      set worst 0.0
      set worst_pin ""
      foreach register $registers {
        lassign $register pin arrival
        if {![dict exists $div2_ports [get_full_name $pin]]} continue
        if {abs($arrival - $mean) > $worst} {
          set worst [expr {abs($arrival - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
      append line [format ", port register farthest from the mean %s %.1f ps" $worst_pin $worst]
    }
    puts "grt clock, $label: $line"
    puts $file "# $line"
    foreach register $registers {
      puts $file [format "%s %s %.1f" $clock [get_full_name [lindex $register 0]] [lindex $register 1]]
    }
  }
}

# The parasitics estimated again on the global route. Estimated on the
# global route alone after cells and pins changed outside the resizer, the
# resizer's next step (design repair) stopped on EST-0104, inconsistent
# parasitics (second run of the stage on the layout of 83a7983); the
# placement estimate first sets them up over every net, as in
# flow/top/parasitics.tcl.
proc grt_clock_estimate {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# the cells made here legalised, with every other cell locked
proc grt_clock_legalize_new {block before} {
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

grt_clock_estimate
set file [open $grt_clock_reports/5_1_grt_clock.rpt w]
puts $file "# clock arrival at SS (late, rising) at the top's registers on the global route, ps; written by flow/top/grt_clock.tcl"
set div2_ports [grt_clock_div2_ports]
grt_clock_report before $file $grt_clock_core_target $div2_ports

# Up to four passes a clock: a branch fed again can still hold a late
# sub-branch, which the next pass finds. A head is taken once, as are the
# repeaters and delay buffers made here, and a late
# register whose branch head was taken marks the highest buffer below it
# that qualifies instead (on the layout of 83a7983 the decision collection
# branch spread over 100 ps, 529.8 to 627.3 ps, once fed again).
set slice_feeds [slice_feed_buffers $block]
set changed 0
set branch 0
set taken {}
foreach clock {clk_core clk_div2} {
  for {set pass 0} {$pass < 4} {incr pass} {
    grt_clock_estimate
    set registers [late_branch_registers $clock]
    set mean [grt_clock_mean $registers]
    if {$clock eq "clk_core"} {
      set target $grt_clock_core_target
      set marks {}
    } else {
      set target [expr {$mean + $grt_clock_div2_late}]
      set marks $div2_ports
    }
    set spans [late_branch_spans $registers]
    set heads [late_branch_heads $registers $spans $target $mean $slice_feeds $marks $taken]
    puts [format "grt clock: %s pass %d, mean %.1f ps, %d late branches after %.1f ps" $clock $pass $mean \
      [dict size $heads] $target]
    if {$clock eq "clk_div2"} {
      set target [expr {$mean + $grt_clock_div2_aim}]
    }
    set fed 0
    foreach head [dict keys $heads] {
      if {[dict exists $taken $head]} {
        puts "grt clock: $head was taken in an earlier pass"
        continue
      }
      dict set taken $head 1
      if {[$block findInst $head] eq "NULL"} {
        puts "grt clock: $head went with an earlier branch's feed"
        continue
      }
      lassign [dict get $spans $head] low high count
      set head_arrival [get_property [get_pins $head/A] arrival_max_rise]
      set needed [expr {$head_arrival - ($high - $target)}]
      puts [format "grt clock: branch %s (%s), %d registers %.1f to %.1f ps, head at %.1f ps, needs %.1f ps" \
        $head $clock $count $low $high $head_arrival $needed]
      set choice [late_branch_level $block $head [dict get $heads $head] $needed $grt_clock_reach \
        $grt_clock_wire_ps $slice_feeds]
      if {[llength $choice] == 0} {
        puts "grt clock: no earlier level within [format %.0f $grt_clock_reach] um of $head, left as it is"
        continue
      }
      lassign $choice level predicted
      set pins [late_branch_pins $registers $head]

      global_route -start_incremental
      lassign [late_branch_connect $block $level $head $grt_clock_span $grt_clock_repeater late_branch_$branch odb] \
        old_net repeaters
      foreach repeater $repeaters {
        dict set taken $repeater 1
      }
      late_branch_drop_unloaded $block $old_net "grt clock"
      grt_clock_legalize_new $block $before
      global_route -end_incremental
      foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
      }
      incr changed
      incr fed

      for {set round 0} {$round <= 8} {incr round} {
        grt_clock_estimate
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts [format "grt clock: branch %s, registers %.1f to %.1f ps (aim %.1f ps)" $head \
          [tcl::mathfunc::min {*}$arrivals] $latest $target]
        if {$target - $latest <= 25.0 || $round == 8} {
          break
        }
        lassign [late_branch_location $block $head] hx hy
        global_route -start_incremental
        dict set taken [late_branch_odb_buffer $block BUFx4_ASAP7_75t_L late_branch_${branch}_delay_$round \
          [list [get_pins $head/A]] $hx $hy] 1
        grt_clock_legalize_new $block $before
        global_route -end_incremental
        foreach inst [$block getInsts] {
          dict set before [$inst getName] 1
        }
      }
      incr branch
    }
    if {$fed == 0} break
  }
}

# the three trees against each other at the top's registers
# The tree stage balanced them on placement estimates to within 20 ps
# (flow/top/cts.tcl). On the routed layout of 13370ce clk_div4 came 61.7 ps
# before clk_core at the top's registers at SS, against the
# specification's 60 ps (flat timing of sign-off run 15's final top; 5.0 ps
# on run 13's layout). Here the earlier trees get buffers at the start of
# their root net, beside the root buffer, ahead of every load but the
# slices' chains, as in the tree stage, until each mean is within 20 ps of
# the latest, at most six a tree.
source [file dirname [info script]]/../clock_balance.tcl
for {set round 0} {$round <= 6} {incr round} {
  grt_clock_estimate
  set means {}
  foreach clock {clk_core clk_div2 clk_div4} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "grt clock balance: [join [lmap {clock mean} $means {format {%s %.1f ps} $clock $mean}] {, }]"
  set early [dict keys [dict filter $means script {clock mean} {expr {$latest - $mean > 20.0}}]]
  if {[llength $early] == 0 || $round == 6} {
    break
  }
  global_route -start_incremental
  foreach clock $early {
    set roots [lmap inst [$block getInsts] {
      expr {[regexp "^${clock}_root\[0-9\]*\$" [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $roots] != 1} {
      error "expected one root buffer of $clock, found [llength $roots]"
    }
    set root [lindex $roots 0]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $root/Y]] -filter "direction==input"] {
      if {[dict exists $slice_feeds [get_full_name [get_cells -of_objects $load]]]} continue
      lappend loads $load
    }
    lassign [late_branch_location $block $root] x y
    late_branch_odb_buffer $block BUFx4_ASAP7_75t_L ${clock}_grt_balance_$round $loads $x $y
    puts [format "grt clock balance: %s %.1f ps, a buffer after %s ahead of %d loads" $clock [dict get $means $clock] $root [llength $loads]]
  }
  grt_clock_legalize_new $block $before
  global_route -end_incremental
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
}

grt_clock_estimate
grt_clock_report after $file $grt_clock_core_target $div2_ports
close $file
puts "grt clock: $changed branches fed again"
