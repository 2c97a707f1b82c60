# Late branches of the top's register trees
#
# Procedures of the global route stage (flow/top/grt_clock.tcl) and of the
# last repair stage (flow/top/fix_tree.tcl). A register later than its
# target marks its branch: the highest buffer on its path below which every
# register comes after the clock's register mean, so that the branch, moved
# as a whole, ends no register early. The branch's head is then fed from
# the level of its own path, above its present driver and within reach,
# whose predicted arrival at the head comes latest without being later than
# the head needs. A feed longer than one span gets repeaters along its way,
# so that no new clock wire runs unbuffered over a long distance: the last
# repair stage of 13370ce fed wire18551 from clkbuf_2_1_0 over 163 um of
# bare wire, and its input read 358.9 ps of slew at SS against 320 ps
# (sign-off run 15).

# the location of an instance in microns
proc late_branch_location {block name} {
  lassign [[$block findInst $name] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The top's registers of one clock and the buffers above each: {pin arrival
# path}, the path from the register's driver up through buffers to the first
# cell that is not one.
proc late_branch_registers {clock} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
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
proc late_branch_spans {registers} {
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

# the late branches: a dict from each head to the buffers above it, for the
# registers later than target among those named in marks (every register
# where marks is empty); a buffer named in skip is no head, and the highest
# one below it that qualifies is taken instead
proc late_branch_heads {registers spans target mean slice_feeds marks {skip {}}} {
  set heads {}
  foreach register $registers {
    lassign $register pin arrival path
    if {$arrival <= $target} continue
    if {[dict size $marks] && ![dict exists $marks [get_full_name $pin]]} continue
    set head ""
    foreach buffer $path {
      if {[dict exists $slice_feeds $buffer]} break
      if {[lindex [dict get $spans $buffer] 0] <= $mean} break
      if {[dict exists $skip $buffer]} continue
      set head $buffer
    }
    if {$head eq ""} {
      puts [format "late branches: %s at %.1f ps is late, and no branch above it lies wholly after the mean" \
        [get_full_name $pin] $arrival]
      continue
    }
    dict set heads $head [lrange $path [expr {[lsearch -exact $path $head] + 1}] end]
  }
  return $heads
}

# The level to feed a head from: {level predicted}, or {} where none in
# reach comes earlier than the head. A level whose net also feeds the
# slices' chains (the root buffer) is not taken: a new branch there moved
# every slice pin by about 20 ps (trial on the layout of 83a7983, slice pin
# target 347.6 to 367.1 ps). The prediction is the level's output arrival
# and wire_ps for each micron of the way.
proc late_branch_level {block head above needed reach wire_ps slice_feeds} {
  lassign [late_branch_location $block $head] hx hy
  set head_arrival [get_property [get_pins $head/A] arrival_max_rise]
  set best ""
  set earliest ""
  foreach level [lrange $above 1 end] {
    lassign [late_branch_location $block $level] x y
    set distance [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$distance > $reach} continue
    set feeds_slice 0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $level/Y]] -filter "direction==input"] {
      if {[dict exists $slice_feeds [get_full_name [get_cells -of_objects $load]]]} {
        set feeds_slice 1
      }
    }
    if {$feeds_slice} {
      puts "late branches: $level also feeds the slices' chains, not taken"
      continue
    }
    set predicted [expr {[get_property [get_pins $level/Y] arrival_max_rise] + $wire_ps * $distance}]
    puts [format "late branches: %s could feed %s, %.0f um away, %.1f ps predicted" $level $head $distance $predicted]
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
  if {$best eq ""} {
    return {}
  }
  return [list $best $best_predicted]
}

# a point moved out of every block that holds it, 1.5 um past the block's
# nearest edge
proc late_branch_outside {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set edges [list [expr {$x - $x0}] [list [expr {$x0 - 1.5}] $y] [expr {$x1 - $x}] [list [expr {$x1 + 1.5}] $y] \
      [expr {$y - $y0}] [list $x [expr {$y0 - 1.5}]] [expr {$y1 - $y}] [list $x [expr {$y1 + 1.5}]]]
    set nearest ""
    foreach {distance point} $edges {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set moved $point
      }
    }
    return $moved
  }
  return [list $x $y]
}

# count points evenly spaced along the way from (x0, y0) to (x1, y1), the
# first nearest the start: on the one of the two L-shaped ways whose points
# fall in fewer blocks, each such point moved out of its block
proc late_branch_points {block x0 y0 x1 y1 count} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best ""
  foreach order {xy yx} {
    set points {}
    set inside 0
    for {set i 1} {$i <= $count} {incr i} {
      set along [expr {$length * $i / double($count + 1)}]
      set dx [expr {abs($x1 - $x0)}]
      set dy [expr {abs($y1 - $y0)}]
      set sx [expr {$x1 >= $x0 ? 1 : -1}]
      set sy [expr {$y1 >= $y0 ? 1 : -1}]
      if {$order eq "xy"} {
        if {$along <= $dx} {
          set point [list [expr {$x0 + $sx * $along}] $y0]
        } else {
          set point [list $x1 [expr {$y0 + $sy * ($along - $dx)}]]
        }
      } else {
        if {$along <= $dy} {
          set point [list $x0 [expr {$y0 + $sy * $along}]]
        } else {
          set point [list [expr {$x0 + $sx * ($along - $dy)}] $y1]
        }
      }
      set moved [late_branch_outside $block {*}$point]
      if {$moved ne $point} {
        incr inside
      }
      lappend points $moved
    }
    if {$best eq "" || $inside < $best_inside} {
      set best $points
      set best_inside $inside
    }
  }
  return $best
}

# A buffer of cell named name at (x, y) um, made in the database, which
# takes over the given load pins from their net and drives them on a net of
# its own, name_net; its input goes on the loads' old net. The global route
# stage makes its buffers so: there insert_buffer, after pins had moved
# outside the resizer, stopped on EST-0104 although the parasitics had been
# estimated again (first run of the stage on the layout of 83a7983).
proc late_branch_odb_buffer {block cell name loads x y} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set iterms [lmap load $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    $inst findITerm [get_property $load lib_pin_name]
  }]
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $name
}

# The head moves to the level's output net. Where the way is longer than
# span um, repeaters of cell go along it first, on the head's present net,
# the one nearest the head first, each driving the next toward the head, and
# the farthest then moves to the level's net: the resizer makes each
# insertion before any pin moves outside it (EST-0104). With how "odb" the
# repeaters are made in the database instead (late_branch_odb_buffer).
# Returns the head's old net and the repeaters, the one nearest the level
# first.
proc late_branch_connect {block level head span cell prefix {how resizer}} {
  set head_pin [get_pins $head/A]
  set old_net [get_full_name [get_nets -of_objects $head_pin]]
  set feed_net [get_full_name [get_nets -of_objects [get_pins $level/Y]]]
  lassign [late_branch_location $block $level] x0 y0
  lassign [late_branch_location $block $head] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $span)) - 1}]
  set repeaters {}
  set load $head_pin
  if {$count > 0} {
    set points [late_branch_points $block $x0 $y0 $x1 $y1 $count]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
      set name ${prefix}_repeater_$i
      if {$how eq "odb"} {
        set buffer [late_branch_odb_buffer $block $cell $name [list $load] {*}[lindex $points $i]]
      } else {
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $load \
          -location [lindex $points $i] -buffer_name $name -net_name ${name}_net]]
      }
      set repeaters [linsert $repeaters 0 $buffer]
      set load [get_pins $buffer/A]
    }
  }
  disconnect_pin $old_net $load
  connect_pin $feed_net $load
  puts [format "late branches: %s fed from %s over %.0f um, %d repeaters (%s)" $head $level $length \
    [llength $repeaters] $cell]
  return [list $old_net $repeaters]
}

# The net's driver and the buffers above it go while they drive nothing.
proc late_branch_drop_unloaded {block net_name label} {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    puts "$label: [$driver getName] drives nothing and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

# the register pins below a buffer, from the list of late_branch_registers
proc late_branch_pins {registers head} {
  return [lmap register $registers {
    expr {[lsearch -exact [lindex $register 2] $head] >= 0 ? [lindex $register 0] : [continue]}
  }]
}

# A net whose pins change on a routed database gets a new name: it then has
# no extracted parasitics, so the sessions time it on placement estimates,
# and no wire or guide, so the stage's route gives it new ones
# (flow/top/eco_route.tcl, flow/top/fix_route.tcl). The pins of old_name but
# the skipped ones move to new_name, and old_name goes with its wire.
proc late_branch_renew_net {block old_name new_name skip} {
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

# The late clk_core branches of a routed database, with its extraction read
# (flow/top/parasitics.tcl): each branch's head is fed from an earlier level
# of its own path, with repeaters along a feed longer than span um, the
# nets that change get new names, and delay buffers beside the head then
# bring the branch's latest register up to within 25 ps of the target.
# Names of new cells and nets start with prefix; label starts each line.
proc late_branch_repair_routed {block label prefix target reach wire_ps span cell} {
  set mean [clk_core_register_mean]
  set registers [late_branch_registers clk_core]
  set spans [late_branch_spans $registers]
  set slice_feeds [slice_feed_buffers $block]
  set heads [late_branch_heads $registers $spans $target $mean $slice_feeds {}]
  set arrivals [lmap register $registers {lindex $register 1}]
  puts [format "%s: register mean %.1f ps, latest %.1f ps, %d late branches after %.1f ps" $label $mean \
    [tcl::mathfunc::max {*}$arrivals] [dict size $heads] $target]
  set branch 0
  foreach head [dict keys $heads] {
    lassign [dict get $spans $head] low high count
    set head_arrival [get_property [get_pins $head/A] arrival_max_rise]
    set needed [expr {$head_arrival - ($high - $target)}]
    lassign [late_branch_location $block $head] hx hy
    puts [format "%s: branch %s, %d registers %.1f to %.1f ps, head at %.1f ps, needs %.1f ps" \
      $label $head $count $low $high $head_arrival $needed]
    set choice [late_branch_level $block $head [dict get $heads $head] $needed $reach $wire_ps $slice_feeds]
    if {[llength $choice] == 0} {
      puts "$label: no earlier level within [format %.0f $reach] um of $head, left as it is"
      continue
    }
    lassign $choice best best_predicted
    set feed_net [get_full_name [get_nets -of_objects [get_pins $best/Y]]]
    lassign [late_branch_connect $block $best $head $span $cell ${prefix}_$branch] old_net repeaters
    set was [late_branch_renew_net $block $old_net ${prefix}_${branch}_was_net {}]
    if {[llength [get_pins -of_objects [get_nets $was] -filter "direction==input"]] == 0} {
      puts "$label: $was drives nothing now"
    }
    late_branch_renew_net $block $feed_net ${prefix}_${branch}_feed_net {}
    puts [format "%s: %s now fed from %s (%.1f ps predicted), %d repeaters" $label $head $best $best_predicted \
      [llength $repeaters]]

    set pins [late_branch_pins $registers $head]
    for {set round 0} {$round <= 8} {incr round} {
      reset_parasitics
      set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      puts [format "%s: branch %s, registers %.1f to %.1f ps" $label $head [tcl::mathfunc::min {*}$arrivals] $latest]
      if {$target - $latest <= 25.0 || $round == 8} {
        break
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $head/A] \
        -location [list $hx $hy] -buffer_name ${prefix}_${branch}_delay_$round \
        -net_name ${prefix}_${branch}_delay_${round}_net
    }
    incr branch
  }
  return $branch
}
