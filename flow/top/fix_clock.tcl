# Port register groups on the routed wires, and the drivers of nets over the
# slew limit, ahead of the last repairs
#
# Sourced by the last repair stage's first session (SS, functional), on the
# ECO's routed database with its own extraction. Sign-off holds the clk_core
# registers on port paths within 5% of the period (47.1 ps) of the mean
# arrival over every clk_core register, each taken midway between early and
# late. The ECO balanced the three port groups on placement estimates for
# the nets that it made, and put buffers after the buffer of a group that
# read early (clk_core_ports_SIDE_eco_delay_N). Routed, such a group can come
# out late instead: with the ECO of 658e9d7 the east group, behind one such
# buffer, read 497.5 ps against a mean of 453.8 ps, and its latest register
# 48.0 ps after the mean.
#
# Here the ECO's delay buffer of a group is taken out where that brings the
# port register furthest from the mean nearer, one buffer at a time, the
# best first. The gain is predicted from the extraction: the registers below
# the buffer move by the buffer's own delay, input to output, and the mean
# with them by their share of every clk_core register. The group's buffer
# then drives the net that the delay buffer drove, under a new name, so that
# the later sessions time it on placement estimates rather than on the
# extraction of the old nets, and the stage's route gives it a guide (see
# flow/top/fix_route.tcl). A group that comes out late without such a buffer
# is only reported.
set block [ord::get_db_block]
source [file dirname [info script]]/groups.tcl
source [file dirname [info script]]/ports.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/feeds.tcl
source [file dirname [info script]]/fix_tree.tcl


set groups [port_groups $block]
set ports [clk_core_port_clock_pins {adc_data[*] adc_valid scan_in[*]} {dec_data[*] dec_valid scan_out[*]}]
lassign [::clock_arrival::measure clk_core] name measured means
set count [dict size $measured]
set limit [expr {0.05 * [get_property [get_clocks clk_core] period]}]

# the port register furthest from the mean, with each pin's arrival moved by
# the shift that the dict gives for it, and the mean by their sum over count
proc farthest_port_register {ports shifts count} {
  set mean [clk_core_register_mean]
  set total 0.0
  dict for {pin shift} $shifts {
    set total [expr {$total + $shift}]
  }
  set mean [expr {$mean + $total / $count}]
  set worst 0.0
  set worst_pin ""
  foreach pin $ports {
    set name [get_full_name $pin]
    set arrival [mid_arrival $pin]
    if {[dict exists $shifts $name]} {
      set arrival [expr {$arrival + [dict get $shifts $name]}]
    }
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin $mean]
}

proc report_port_groups {groups ports count label} {
  lassign [farthest_port_register $ports {} $count] worst pin mean
  foreach {side name pins} $groups {
    set arrivals [lmap p $pins {mid_arrival $p}]
    puts [format "fix port groups, %s: %s %.1f ps, %.1f to %.1f ps" $label $side [mid_mean $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts [format "fix port groups, %s: register mean %.1f ps, farthest port register %s %.1f ps off" \
    $label $mean $pin $worst]
  return $worst
}

set worst [report_port_groups $groups $ports $count before]
if {$worst > $limit - 5.0} {
  for {set round 0} {$round < 6} {incr round} {
    # the ECO's delay buffers, each with a single load and fed by a net of
    # its own, and the registers below it
    set best ""
    set best_worst $worst
    foreach inst [$block getInsts] {
      if {![regexp {^clk_core_ports_(north|east|decision)_eco_delay_[0-9]+$} [$inst getName] -> side]} continue
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$in_net getITerms]] != 2 || [llength [$out_net getITerms]] != 2} continue
      set delay [expr {[mid_arrival [get_pins [$inst getName]/Y]] - [mid_arrival [get_pins [$inst getName]/A]]}]
      set shifts {}
      foreach pin [group_clock_pins [$inst getName]] {
        dict set shifts [get_full_name $pin] [expr {-$delay}]
      }
      lassign [farthest_port_register $ports $shifts $count] predicted
      puts [format "fix port groups: without %s (%.1f ps, %d registers) the farthest port register %.1f ps off" \
        [$inst getName] $delay [dict size $shifts] $predicted]
      if {$predicted < $best_worst - 1.0} {
        set best $inst
        set best_side $side
        set best_worst $predicted
      }
    }
    if {$best eq ""} break

    set in_net [[$best findITerm A] getNet]
    set out_net [[$best findITerm Y] getNet]
    set driver [get_pins -of_objects [get_nets [$in_net getName]] -filter "direction==output"]
    set load [get_pins -of_objects [get_nets [$out_net getName]] -filter "direction==input"]
    set net_name clk_core_ports_${best_side}_trim_${round}_net
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    disconnect_pin [$in_net getName] $driver
    connect_pin $net_name $driver
    disconnect_pin [$out_net getName] $load
    connect_pin $net_name $load
    puts [format "fix port groups: %s goes, %s drives %s on %s" [$best getName] \
      [get_full_name $driver] [get_full_name $load] $net_name]
    odb::dbInst_destroy $best
    odb::dbNet_destroy $in_net
    odb::dbNet_destroy $out_net

    # Pins moved between nets outside the resizer leave its parasitics
    # inconsistent, so they are set up again; the new net keeps its
    # estimate.
    reset_parasitics
    set groups [port_groups $block]
    set worst [report_port_groups $groups $ports $count "round $round"]
  }
}

# early port registers one by one
# A single register can stand apart from its group on the routed wires: in
# the build of the slices' chains, u_decision_out.collect_bits_q[39] came
# 53.8 ps and, once the east group's delay buffer was out,
# u_input_dist.input_valid_q 49.1 ps before the mean, at SS. A port
# register more than 10 ps inside the limit before the mean gets a buffer
# ahead of its clock pin (about 25 ps), the earliest first, for up to four
# rounds, as the ECO does for single registers. A late one is only reported.
set fix_delays 0
for {set round 0} {$round < 4} {incr round} {
  set mean [clk_core_register_mean]
  set early {}
  foreach pin $ports {
    set arrival [mid_arrival $pin]
    if {$mean - $arrival > $limit - 10.0} {
      lappend early [list $arrival $pin]
    }
  }
  if {[llength $early] == 0} break
  foreach item [lsort -real -index 0 $early] {
    lassign $item arrival pin
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_clock_fix_delay_$fix_delays -net_name port_clock_fix_delay_${fix_delays}_net
    puts [format "fix port register: %s %.1f ps before the mean (%.1f ps), a buffer ahead of it" \
      [get_full_name $pin] [expr {$mean - $arrival}] $mean]
    incr fix_delays
  }
  reset_parasitics
}
set worst [report_port_groups [port_groups $block] $ports $count "after single registers"]
if {$worst > $limit} {
  puts [format "fix port groups: the farthest port register stays %.1f ps off the mean, over %.1f ps" $worst $limit]
}

# nets over the slew limit
# Design repair leaves some nets over the library's slew limit: the clock
# generator's test-mode AND gate drives the three output gates from 160 um
# away and read 368.8 ps at SS in run 8, against 320 ps, on a net that holds
# a constant in the functional mode and carries scan_clk in shift; two long
# wire buffers' loads read 331 and 335 ps. Design repair buffers a net along
# its placement tree, and where the routed wire goes round a slice that tree
# is far shorter than the wire. This step reads the stage's extraction
# instead, for every input pin but the blocks', over 90% of the limit, since
# the stage's own route moved one load from 319.4 to 330.3 ps (separate
# build of 71a3f3e, place15409/A). Each net is dealt with in one of three
# ways:
# - A block's output cannot be resized. In run 9 one slice output read
#   341.3 ps at a gather register's input at SS: the register sits 28 um
#   from the pin, but the routed wire goes round the slice's corner, 20.4 fF
#   in all, and the slice's output drives it with 326 ps of slew. Such a net
#   gets a buffer just outside the block's outline beside the pin, which
#   drives the net's loads.
# - Where the wire makes the slew, a net of one load whose slew at the load
#   exceeds its driver's by more than half the limit (place15409/A above:
#   57.8 ps at its BUFx10 driver, 210.9 um of wire round slice 5's west
#   edge), the net gets a buffer halfway along its routed wire, which drives
#   the load.
# - Otherwise the driver is resized one step up among the equivalent cells
#   of its threshold voltage, and the slews are read again, for up to four
#   rounds.
# The repairs that follow see the result. A net that a buffer took over
# keeps the old wire's extraction until the stage's route, so its driver
# side is passed over after that.
set slew_margin 0.9

# the slew limit that report_check_types gives its worst pin
proc slew_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      return $limit
    }
  }
  error "fix slew: no slew limit in report_check_types:\n$text"
}

# {pin slew}: the input pins of cells other than blocks over the share of
# the limit, and the output pins of cells that drive an output port. Such a
# driver has no input pin on its net: the output buffer output573 drove
# scan_out[31] from 138 um away and read 325.4 ps at SS in sign-off run 15,
# which this step did not see. Its driver is resized (below).
proc slew_candidates {limit share} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $share * $limit} {
      dict set pins [get_full_name $pin] $slew
    }
  }
  set block [ord::get_db_block]
  foreach port [all_outputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set iterm [[$bterm getNet] getFirstOutput]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {[llength $driver] != 1} {
      error "fix slew: no single driver pin found for output port [get_full_name $port]"
    }
    set slew [get_property $driver slew_max]
    if {$slew > $share * $limit} {
      dict set pins [get_full_name $driver] $slew
    }
  }
  return $pins
}

proc block_output_buffer {block pin_name index} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set iterm [$inst findITerm [get_property $driver lib_pin_name]]
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    error "no location for [get_full_name $driver]"
  }
  # out of the outline by 1.5 um across its nearest edge
  set box [$inst getBBox]
  set gap [expr {int(round(1.5 * [$block getDbUnitsPerMicron]))}]
  set edges [list \
    [expr {$px - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $py] \
    [expr {[$box xMax] - $px}] [list [expr {[$box xMax] + $gap}] $py] \
    [expr {$py - [$box yMin]}] [list $px [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $py}] [list $px [expr {[$box yMax] + $gap}]]]
  set nearest ""
  foreach {distance point} $edges {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set location $point
    }
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
  set name block_output_$index
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [lmap v $location {ord::dbu_to_microns $v}] -buffer_name $name -net_name ${name}_net
  return [get_full_name $driver]
}

# the point halfway along a net's routed wire from one of its pins to
# another, in microns, or an empty list where the wire does not join them
proc route_midpoint {block net_name from_iterm to_iterm} {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  # the wire's segments as a graph over their end points
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  set adjacent {}
  while {[$itr getNextPath $path]} {
    set point [$path cget -point]
    set previous [list [$point getX] [$point getY]]
    dict set adjacent $previous [expr {[dict exists $adjacent $previous] ? [dict get $adjacent $previous] : {}}]
    while {[$itr getNextShape $shape]} {
      set point [$shape cget -point]
      set here [list [$point getX] [$point getY]]
      if {$here ne $previous} {
        set length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        dict lappend adjacent $previous [list $here $length]
        dict lappend adjacent $here [list $previous $length]
      }
      set previous $here
    }
  }
  # the graph's points nearest to the two pins
  set ends {}
  foreach iterm [list $from_iterm $to_iterm] {
    lassign [$iterm getAvgXY] ok px py
    set best ""
    foreach node [dict keys $adjacent] {
      set distance [expr {abs([lindex $node 0] - $px) + abs([lindex $node 1] - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends start goal
  # shortest way from start to goal (the wire is a tree, so the only one)
  set distance [dict create $start 0]
  set from [dict create]
  set open [list $start]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
    }} $distance] $open]
    set open [lassign $open node]
    if {$node eq $goal} break
    foreach edge [dict get $adjacent $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set from $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $goal]} {
    return {}
  }
  set total [dict get $distance $goal]
  set half [expr {$total / 2.0}]
  # walk back from the goal to the point at half the length
  set node $goal
  while {[dict exists $from $node]} {
    set previous [dict get $from $node]
    if {[dict get $distance $previous] <= $half} {
      set part [expr {$half - [dict get $distance $previous]}]
      lassign $previous x0 y0
      lassign $node x1 y1
      set x [expr {$x0 + ($x1 > $x0 ? $part : ($x1 < $x0 ? -$part : 0))}]
      set y [expr {$y0 + ($y1 > $y0 ? $part : ($y1 < $y0 ? -$part : 0))}]
      set dbu [$block getDbUnitsPerMicron]
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$total / double($dbu)}]]
    }
    set node $previous
  }
  return {}
}

set limit [slew_limit]
set resized_any 0
set dirty 0
set buffered {}
# loads that a repeater of the strongest driver took over
set repeated {}
set repeaters 0
for {set round 0} {$round < 4} {incr round} {
  set resized {}
  dict for {pin slew} [slew_candidates $limit $slew_margin] {
    set net [get_nets -of_objects [get_pins $pin]]
    set net_name [get_full_name $net]
    if {[dict exists $buffered $net_name]} continue
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      puts [format "fix slew: %s %.1f ps, on a net without a driver" $pin $slew]
      continue
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $resized $name]} continue
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set driver_slew [get_property $driver slew_max]
    set block_driver [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    if {$block_driver || ([llength $loads] == 1 && $slew - $driver_slew > 0.5 * $limit)} {
      # a cell resized outside the resizer upsets its parasitics for the
      # insertion (EST-0104)
      if {$dirty} {
        reset_parasitics
        set dirty 0
      }
      if {$block_driver} {
        set index [dict size $buffered]
        block_output_buffer $block $pin $index
        puts [format "fix slew: %s %.1f ps, block output %s gets block_output_%d beside it" $pin $slew [get_full_name $driver] $index]
      } else {
        set inst [sta::sta_to_db_inst $cell]
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        set middle [route_midpoint $block $net_name [$inst findITerm [get_property $driver lib_pin_name]] \
          [$load_inst findITerm [get_property [get_pins $pin] lib_pin_name]]]
        if {[llength $middle] == 0} {
          puts [format "fix slew: %s %.1f ps, no routed wire from %s to it" $pin $slew [get_full_name $driver]]
          continue
        }
        lassign $middle x y length
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $pin] -location [list $x $y] \
          -buffer_name slew_repeater_$repeaters -net_name slew_repeater_${repeaters}_net
        puts [format "fix slew: %s %.1f ps (driver %.1f ps), slew_repeater_%d at (%.1f, %.1f), halfway along %.1f um of wire" \
          $pin $slew $driver_slew $repeaters $x $y $length]
        incr repeaters
      }
      dict set buffered $net_name 1
      dict set resized $net_name 1
      set resized_any 1
      continue
    }
    set lib [get_lib_cells -of_objects $cell]
    set ref [get_name $lib]
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $ref -> base suffix]} {
      puts [format "fix slew: %s %.1f ps, driver %s (%s) is not resized" $pin $slew $name $ref]
      continue
    }
    set area [get_property $lib area]
    set next ""
    foreach candidate [get_lib_cells */${base}x*$suffix] {
      set candidate_area [get_property $candidate area]
      if {$candidate_area <= $area || ![sta::equiv_cells $lib $candidate]} continue
      if {$next eq "" || $candidate_area < [get_property $next area]} {
        set next $candidate
      }
    }
    if {$next eq ""} {
      # The strongest driver, with loads over the limit among others: those
      # loads get a repeater of the driver's cell, halfway between the
      # driver and the nearest of them. (Halfway along the routed wire was
      # not found for the two loads of clknet_2_2_1_clk_core_gated_regs
      # that read 430.7 and 442.1 ps: route_midpoint's graph does not join
      # them to the driver.)
      set far {}
      set nearest ""
      lassign [[sta::sta_to_db_inst $cell] getLocation] dx dy
      foreach load $loads {
        if {[get_property $load slew_max] <= $limit} continue
        lappend far $load
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
        set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$nearest eq "" || $length < [lindex $nearest 2]} {
          set dbu [$block getDbUnitsPerMicron]
          set nearest [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}] $length]
        }
      }
      if {[llength $far] == 0 || [llength $far] == [llength $loads] || $nearest eq ""} {
        puts [format "fix slew: %s %.1f ps, driver %s is the strongest %s" $pin $slew $name $base]
        continue
      }
      if {$dirty} {
        reset_parasitics
        set dirty 0
      }
      lassign $nearest x y
      insert_buffer -buffer_cell $ref -load_pins $far -location [list $x $y] \
        -buffer_name slew_repeater_$repeaters -net_name slew_repeater_${repeaters}_net
      puts [format "fix slew: %s %.1f ps, driver %s is the strongest %s; slew_repeater_%d (%s) at (%.1f, %.1f) drives %s" \
        $pin $slew $name $base $repeaters $ref $x $y [join [lmap load $far {get_full_name $load}] ", "]]
      incr repeaters
      dict set buffered $net_name 1
      foreach load $far {
        dict set repeated [get_full_name $load] 1
      }
      dict set resized $net_name 1
      set resized_any 1
      continue
    }
    replace_cell $cell $next
    dict set resized $name 1
    set resized_any 1
    set dirty 1
    puts [format "fix slew: %s %.1f ps, driver %s from %s to %s" $pin $slew $name $ref [get_name $next]]
  }
  if {[dict size $resized] == 0} break
}
# clk_div2 registers on port paths
# Sign-off holds them too within 5% of the period (94.1 ps) of their clock's
# register mean. In sign-off run 14 of the top, u_tap_update.gather_grad_q
# [4][180] read 561.3 ps at SS against a mean of 438.3 ps, at the end of a
# branch that runs through two wire buffers over 149 and 122 um (wire18563,
# wire18562). Such a register more than 10 ps inside the limit from the mean
# takes its clock from the clk_div2 leaf net within 40 um whose registers'
# mean arrival is nearest the clock's mean, if that is 10 ps nearer, as the
# ECO does for clk_core (flow/top/eco_clock.tcl). Failing that, a late one
# has its leaf buffer and the buffers above it that drive a single load
# resized to the strongest of their kind, which moves only the registers of
# its leaf net, and the resizes stay only where the register then comes at
# least 2 ps earlier. On the ECO's route of 83a7983 the register had no
# nearer leaf net, and one step up, as first written, took wire18562 only
# from BUFx6f to BUFx8.
set div2_ports [port_clock_pins clk_div2 {adc_data[*] adc_valid scan_in[*]} {dec_data[*] dec_valid scan_out[*]}]
set div2_limit [expr {0.05 * [get_property [get_clocks clk_div2] period]}]
lassign [::clock_arrival::measure clk_div2] name div2_measured div2_means
set div2_mean [sta::time_sta_ui [lindex [dict values $div2_means] 0]]
set div2_names [lmap pin $div2_ports {get_full_name $pin}]
puts [format "fix clk_div2 port registers: %d, register mean %.1f ps, limit %.1f ps" [llength $div2_ports] $div2_mean $div2_limit]
set div2_changed 0
foreach pin $div2_ports {
  set arrival [mid_arrival $pin]
  if {abs($arrival - $div2_mean) <= $div2_limit - 10.0} continue
  # leaf nets of clk_div2 near the register
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set own [get_full_name [get_nets -of_objects $pin]]
  set leaves {}
  foreach sink [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $sink clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_div2"} continue
    if {[get_full_name $sink] in $div2_names} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] sx sy
    if {abs($sx - $x) + abs($sy - $y) > 40.0 * [$block getDbUnitsPerMicron]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $sink]] [mid_arrival $sink]
  }
  set best ""
  set best_arrival $arrival
  dict for {net arrivals} $leaves {
    if {$net eq $own} continue
    set leaf_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {abs($leaf_arrival - $div2_mean) < abs($best_arrival - $div2_mean) - 10.0} {
      set best $net
      set best_arrival $leaf_arrival
    }
  }
  if {$best ne "" && [llength [get_pins -of_objects [get_nets $own] -filter "direction==input"]] > 1} {
    disconnect_pin $own $pin
    connect_pin $best $pin
    puts [format "fix clk_div2 port register: %s %.1f ps, from %s to %s (%.1f ps)" [get_full_name $pin] $arrival $own $best $best_arrival]
    incr div2_changed
    continue
  }
  if {$arrival < $div2_mean} {
    puts [format "fix clk_div2 port register: %s %.1f ps, early, no nearer leaf net" [get_full_name $pin] $arrival]
    continue
  }
  # up from the register's leaf net, the nets of a single load
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set resized {}
  set leaf 1
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || (!$leaf && [llength [$net getITerms]] > 2)} break
    set inst [$driver getInst]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || ![string match BUF* [[$inst getMaster] getName]]} break
    set cell [get_cells [$inst getName]]
    set lib [get_lib_cells -of_objects $cell]
    set next ""
    regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [get_name $lib] -> base suffix
    foreach candidate [get_lib_cells */${base}x*$suffix] {
      if {[get_property $candidate area] <= [get_property $lib area] || ![sta::equiv_cells $lib $candidate]} continue
      if {$next eq "" || [get_property $candidate area] > [get_property $next area]} {
        set next $candidate
      }
    }
    if {$next ne ""} {
      lappend resized [list [$inst getName] [get_name $lib] [get_name $next]]
      replace_cell $cell $next
    }
    set leaf 0
    set net [$input getNet]
  }
  if {[llength $resized] == 0} {
    puts [format "fix clk_div2 port register: %s %.1f ps, late, no nearer leaf net; no single-load buffer to resize" \
      [get_full_name $pin] $arrival]
    continue
  }
  # The resized buffers are timed at once, and put back unless the register
  # comes at least 2 ps earlier: a stronger buffer loads the net above it
  # with a larger input, and in sign-off run 15 the resizes of this step
  # made gather_grad_q[4][180] later (561.3 to 566.6 ps at SS).
  reset_parasitics
  set after [mid_arrival $pin]
  set text [join [lmap r $resized {format "%s %s to %s" {*}$r}] {, }]
  if {$after > $arrival - 2.0} {
    foreach r $resized {
      lassign $r name old new
      replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
    }
    reset_parasitics
    puts [format "fix clk_div2 port register: %s %.1f ps, late, no nearer leaf net; resized (%s) it read %.1f ps, so the cells are put back (%.1f ps)" \
      [get_full_name $pin] $arrival $text $after [mid_arrival $pin]]
    continue
  }
  puts [format "fix clk_div2 port register: %s %.1f ps, late, no nearer leaf net; resized: %s, now %.1f ps" \
    [get_full_name $pin] $arrival $text $after]
  incr div2_changed [llength $resized]
}
if {$div2_changed} {
  set resized_any 1
}

# the root registers' inputs off the hold chains
# The clock generator's registers and the divider's counter take clk_core at
# the root, some 550 ps ahead of the registers that they feed, so the nets
# from them carry long chains of hold buffers (named hold*). Where such a
# chain also feeds the input cone of a root register, its delay lands on a
# path of one period between two root registers: div_count[1] read
# -28.1 ps at SS in sign-off run 14 of the top, behind 28 hold buffers from
# u_clock_gen.div2_enable that the earlier sessions had added for
# u_input_dist.input_index_q[0]. For every register clocked from the
# clk_core port's own net or its buffer's, each input that sits behind four
# hold buffers or more, up to three gates back from its D pin, takes the net
# ahead of the chain instead: the buffers only delay, so the logic stays the
# same. A gate that drives other loads as well gets a copy of its own
# (root_copy_N), placed on it, which drives only the next gate toward the
# register. The repairs that follow time the result, hold included.
proc hold_chain_start {net} {
  set length 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    incr length
  }
  return [list $net $length]
}

proc root_registers {block} {
  set net [[$block findBTerm clk_core] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set registers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# the inputs behind a hold chain in the cone of input pin $iterm, $depth
# gates from the register, as lists {depth pin start_net toward}, where
# toward is the pin that the pin's cell drives on the way to the register
# (none for the register's own D pin)
proc chain_inputs {iterm depth toward} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lassign [hold_chain_start $net] start length
  if {$length >= 4} {
    return [list [list $depth $iterm $start $toward]]
  }
  set driver [$net getFirstOutput]
  if {$depth >= 3 || $driver eq "NULL"} {
    return {}
  }
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return {}
  }
  set found {}
  foreach input [$gate getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[chain_inputs $input [expr {$depth + 1}] $iterm]
    }
  }
  return $found
}

set root_copies 0
foreach register [root_registers $block] {
  # the changes of each cell, grouped by the pin that it drives toward the
  # register, the farthest from the register first, so that a copy made
  # nearer the register takes the inputs made earlier
  set groups {}
  foreach change [lsort -integer -decreasing -index 0 [chain_inputs [$register findITerm D] 0 ""]] {
    lassign $change depth iterm start toward
    dict lappend groups [list [$iterm getInst] $toward] [list [[$iterm getMTerm] getName] $start]
  }
  dict for {key inputs} $groups {
    lassign $key inst toward
    set name [$inst getName]
    set out [$inst getFirstOutput]
    if {$inst eq $register || [llength [[$out getNet] getITerms]] <= 2} {
      foreach input $inputs {
        lassign $input pin start
        set iterm [$inst findITerm $pin]
        set old [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $start
        puts "fix root registers: [$register getName]: $name/$pin from $old to [$start getName], ahead of its hold buffers"
      }
      continue
    }
    # edited in the database, which the timer follows, so that names with
    # escaped brackets need no pattern
    set copy [odb::dbInst_create $block [$inst getMaster] root_copy_$root_copies]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set pin [[$input getMTerm] getName]
      set net [$input getNet]
      foreach entry $inputs {
        if {[lindex $entry 0] eq $pin} {
          set net [lindex $entry 1]
        }
      }
      [$copy findITerm $pin] connect $net
    }
    set copy_net [odb::dbNet_create $block root_copy_${root_copies}_net]
    [$copy findITerm [[$out getMTerm] getName]] connect $copy_net
    $toward disconnect
    $toward connect $copy_net
    puts "fix root registers: [$register getName]: [$copy getName] copies $name with [join [lmap i $inputs {lindex $i 0}] {, }] ahead of the hold buffers, for [[$toward getInst] getName]/[[$toward getMTerm] getName]"
    incr root_copies
  }
  if {[dict size $groups]} {
    set resized_any 1
  }
}

dict for {pin slew} [slew_candidates $limit $slew_margin] {
  if {[dict exists $repeated $pin]} {
    puts [format "fix slew: %s at %.1f ps on the old extraction, now driven by a repeater" $pin $slew]
    continue
  }
  if {[dict exists $buffered [get_full_name [get_nets -of_objects [get_pins $pin]]]]} {
    puts [format "fix slew: %s at %.1f ps on the old extraction, on a net now buffered" $pin $slew]
    continue
  }
  puts [format "fix slew: %s stays at %.1f ps (limit %.1f ps)" $pin $slew $limit]
}
# Cells resized or pins moved outside the resizer leave its parasitics
# inconsistent (EST-0104 in the repairs that follow), so they are set up
# again as at the start of the session.
if {$resized_any} {
  reset_parasitics
}
