# Clock changes of the top's ECO, ahead of its repairs, on the routed wires.
#
# Functional sessions at SS: the port register groups of clk_core, balanced
# again.
# The tree stage balanced the three groups (see flow/top/cts.tcl) on
# placement estimates. On the routed wires their trunks differ, so the ECO's
# first session puts buffers after the earlier groups' buffers until every
# group's mean arrival is within 15 ps of the latest; the ECO's route then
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
      -buffer_name cfg_clk_eco_delay_$round -net_name cfg_clk_eco_delay_$round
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
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "eco port groups: [join [lmap {side mean} $means {format "%s %.1f ps" $side $mean}] {, }]"
    set early {}
    foreach {side name pins} $groups {
      if {$latest - [dict get $means $side] > 15.0} {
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
        -buffer_name clk_core_ports_${side}_eco_delay_$round -net_name clk_core_ports_${side}_eco_delay_$round
    }
  }
}
