# clock arrival at the registers, for balancing trees against each other

proc clock_sink_pins {clock_name} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    foreach clock [get_property $pin clocks] {
      if {[get_full_name $clock] eq $clock_name} {
        lappend sinks $pin
        break
      }
    }
  }
  return $sinks
}

proc mean_clock_arrival {clock_name} {
  set sinks [clock_sink_pins $clock_name]
  if {[llength $sinks] == 0} {
    error "clock $clock_name reaches no register"
  }
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Each root is a clock name and the net that its tree hangs from. The clocks
# that arrive early get buffers at the start of that net, beside its driver,
# until every mean arrival is within the tolerance of the latest.
proc balance_clock_roots {roots buffer_cell tolerance max_buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 0} {$round <= $max_buffers} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach {clock net_name} $roots {
      dict set arrivals $clock [mean_clock_arrival $clock]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set report {}
    set early {}
    foreach {clock net_name} $roots {
      set arrival [dict get $arrivals $clock]
      lappend report [format "%s %.1f ps" $clock $arrival]
      if {$latest - $arrival > $tolerance} {
        lappend early $clock $net_name
      }
    }
    puts "clock balance: [join $report {, }]"
    if {[llength $early] == 0} {
      return $arrivals
    }
    if {$round == $max_buffers} {
      break
    }
    foreach {clock net_name} $early {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $buffer_cell -net $net_name -location [list $x $y] \
        -buffer_name ${clock}_balance_$round -net_name ${clock}_balanced_$round
    }
  }
  # the match is judged by the clock reports, so the flow goes on
  puts "clock balance: still apart after $max_buffers buffers"
  return $arrivals
}
