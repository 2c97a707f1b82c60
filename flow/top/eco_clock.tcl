# Clock changes of the top's ECO, ahead of its repairs, on the routed wires.
#
# Functional sessions at SS: the port register groups of clk_core, balanced
# again.
# The tree stage balanced the three groups (see flow/top/cts.tcl) on
# placement estimates. On the routed wires their trunks differ, so the ECO's
# first session puts buffers after the earlier groups' buffers until every
# group's mean arrival is within 15 ps of the latest group's first mean (the
# tree stage's reason); the ECO's route then
# routes them with the repairs. A buffer adds about 25 ps, so a group less
# than 15 ps behind gets none: with 12 ps, the groups overtook each other in
# turn. Each goes on the short net from the group's buffer to its tree, which
# then loses its extracted parasitics: put ahead of the group's buffer, the
# buffer took the trunk's, and the session timed the trunk on placement
# estimates (the route then made that group later than the session read).
#
# Shift sessions (ECO_MODE shift): cfg_clk, which shift mode times as a data
# output against scan_clk's mean arrival at the registers, gets buffers ahead
# of its port buffer until its hold slack there is 10 ps. The tree stage set
# it on placement estimates, and routed it missed by 99 ps at SS; hold repair
# leaves a clock path alone.
set block [ord::get_db_block]

# The extraction was read with every net under a name of its own, see
# flow/top/names.tcl.
source [file dirname [info script]]/names.tcl
check_name_clashes

# insert_buffer legalises the cell that it adds, which needs the legaliser's
# grid: without it the session stopped on SIGFPE in pointOffMacro. A
# legalisation with every cell locked makes the grid and moves nothing.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# the registers below a group buffer, through the tree's buffers
proc group_clock_pins {name} {
  set pins {}
  set queue [list [get_pins $name/Y]]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend queue [get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[get_property $load lib_pin_name] eq "CLK"} {
        lappend pins $load
      }
    }
  }
  return $pins
}

if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
  # cfg_clk in shift
  set port_buffer [[[[[$block findBTerm cfg_clk] getNet] getFirstOutput] getInst] getName]
  for {set round 0} {$round <= 10} {incr round} {
    set path [find_timing_paths -to [get_ports cfg_clk] -path_delay min]
    if {[llength $path] == 0} {
      error "no hold path to cfg_clk"
    }
    set slack [expr {[get_property [lindex $path 0] slack]}]
    puts [format "eco cfg_clk: hold slack %.1f ps" $slack]
    if {$slack >= 10.0 || $round == 10} {
      break
    }
    lassign [[$block findInst $port_buffer] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $port_buffer/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name cfg_clk_eco_delay_$round -net_name cfg_clk_eco_delay_${round}_net
  }
} elseif {$corners eq "SS"} {
  set groups {}
  foreach side {north east decision} {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match clk_core_ports_${side}* [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "expected one buffer of the $side port group, found [llength $found]"
    }
    set inst [lindex $found 0]
    set pins [group_clock_pins [$inst getName]]
    if {[llength $pins] == 0} {
      error "no register below [$inst getName]"
    }
    lappend groups $side [$inst getName] $pins
  }

  proc group_mean {pins} {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
  }
  for {set round 0} {$round <= 10} {incr round} {
    set means {}
    foreach {side name pins} $groups {
      dict set means $side [group_mean $pins]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts "eco port groups: [join [lmap {side mean} $means {format "%s %.1f ps" $side $mean}] {, }]"
    set early {}
    foreach {side name pins} $groups {
      if {$target - [dict get $means $side] > 15.0} {
        lappend early $side $name
      }
    }
    if {[llength $early] == 0 || $round == 10} {
      break
    }
    foreach {side name} $early {
      lassign [[$block findInst $name] getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $name/Y]]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_core_ports_${side}_eco_delay_$round -net_name clk_core_ports_${side}_eco_delay_${round}_net
    }
  }


  # port registers one by one
  # The groups' means agree on the routed wires, but single registers stand
  # apart from them: the core reset's synchronizer, far from its group, 94 ps
  # after the port registers' mean at SS; the decision registers in the west
  # strip, behind the tree stage's buffers for slow clock pins, 50 to 59 ps
  # after; one input register 55 ps before. Sign-off holds each within 47 ps
  # of the mean over every clk_core register, at every corner, and counts the
  # scan chains' end registers at scan_in and scan_out as port registers. A
  # register more than 40 ps off that mean is moved to the clock leaf net
  # within 40 um whose registers are clocked closest to the mean, where that
  # is 10 ps nearer. A register still late whose clock comes from a buffer for
  # slow clock pins has that buffer fed from the net ahead of its leaf buffer
  # instead, which drops one buffer of delay; one still early gets a buffer
  # ahead of its clock pin.
  proc pin_location {pin} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }
  source [file dirname [info script]]/ports.tcl
  set ports [clk_core_port_clock_pins {adc_data[*] adc_valid scan_in[*]} {dec_data[*] dec_valid scan_out[*]}]
  set port_names [lmap pin $ports {get_full_name $pin}]
  for {set round 0} {$round < 3} {incr round} {
    set mean [clk_core_register_mean]
    set off {}
    foreach pin $ports {
      set arrival [pin_arrival $pin]
      if {abs($arrival - $mean) > 40.0} {
        lappend off [list $pin $arrival]
      }
    }
    puts [format "eco port registers: %d, register mean %.1f ps, %d more than 40 ps off%s" [llength $ports] $mean [llength $off] \
      [join [lmap item $off {format ", %s %.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]}] {}]]
    if {[llength $off] == 0} break

    # leaf nets of clk_core: their registers' mean arrival and locations
    set sinks {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} continue
      if {[get_full_name $pin] in $port_names} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend sinks $net [concat [pin_arrival $pin] [pin_location $pin]]
    }
    set leaves {}
    dict for {net list} $sinks {
      set sum 0.0
      foreach sink $list {
        set sum [expr {$sum + [lindex $sink 0]}]
      }
      dict set leaves $net [list [expr {$sum / [llength $list]}] [lmap sink $list {lrange $sink 1 2}]]
    }

    set moved 0
    set fed {}
    foreach item $off {
      lassign $item pin arrival
      lassign [pin_location $pin] x y
      set own [get_full_name [get_nets -of_objects $pin]]
      set best ""
      set best_arrival $arrival
      dict for {net leaf} $leaves {
        if {$net eq $own} continue
        lassign $leaf leaf_arrival locations
        set near 0
        foreach location $locations {
          lassign $location sx sy
          if {abs($sx - $x) + abs($sy - $y) <= 40.0} {
            set near 1
            break
          }
        }
        if {!$near} continue
        if {abs($leaf_arrival - $mean) < abs($best_arrival - $mean) - 10.0} {
          set best $net
          set best_arrival $leaf_arrival
        }
      }
      if {$best ne ""} {
        disconnect_pin $own $pin
        connect_pin $best $pin
        puts [format "eco port register: %s from %s (%.1f ps) to %s (%.1f ps)" \
          [get_full_name $pin] $own $arrival $best $best_arrival]
        incr moved
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      set buffer [get_full_name [get_cells -of_objects $driver]]
      if {$arrival > $mean && [string match slow_clock_* $buffer] && ![dict exists $fed $buffer]} {
        set leaf_net [get_nets -of_objects [get_pins $buffer/A]]
        set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction==output"]]
        set upper [get_nets -of_objects [get_pins [get_full_name $leaf]/A]]
        disconnect_pin [get_full_name $leaf_net] [get_pins $buffer/A]
        connect_pin [get_full_name $upper] [get_pins $buffer/A]
        dict set fed $buffer 1
        puts [format "eco port register: %s late (%.1f ps), %s fed from %s" \
          [get_full_name $pin] $arrival $buffer [get_full_name $upper]]
        incr moved
      } elseif {$arrival < $mean} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
          -buffer_name port_clock_delay_$round -net_name port_clock_delay_${round}_net
        puts [format "eco port register: %s early (%.1f ps), a buffer ahead of it" [get_full_name $pin] $arrival]
        incr moved
      }
    }
    if {$moved == 0} break
    # Pins moved between nets outside the resizer leave its parasitics
    # inconsistent (EST-0104 at the next buffer): they are set up again as
    # at the start of the session, and the moved nets keep their estimates.
    estimate_parasitics -placement
    read_spef $::env(LEVEL_DIR)/5_3_eco_in.spef
  }
}
