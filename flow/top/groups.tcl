# clk_core port register groups of the top
# The tree stage gives the registers at the ADC and decision ports three
# group buffers, clk_core_ports_north, _east and _decision (see
# flow/top/cts.tcl), and the ECO and the last repair stage balance them on
# the routed wires (flow/top/eco_clock.tcl, flow/top/fix_clock.tcl).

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

# the three groups as a list of side, group buffer and register clock pins
# The group buffer is the one that the tree stage named after its side, to
# which insert_buffer appended a number; the delay buffers, taps and trim
# nets that the ECO and the last repair stage add carry longer names.
proc port_groups {block} {
  set groups {}
  foreach side {north east decision} {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp "^clk_core_ports_${side}\[0-9\]*\$" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "expected one buffer of the $side port group, found [llength $found]"
    }
    set name [[lindex $found 0] getName]
    set pins [group_clock_pins $name]
    if {[llength $pins] == 0} {
      error "no register below $name"
    }
    lappend groups $side $name $pins
  }
  return $groups
}

# Sign-off takes each register's clock arrival midway between early and late.
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
proc mid_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [mid_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}
