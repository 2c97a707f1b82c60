# registers of one clock at the ADC and decision ports
# Sign-off holds the registers on port paths within 5% of the period of
# their clock's mean arrival: the registers that the given input ports reach
# and those that reach the given output ports, here only those clocked by
# the given clock alone. Returns their clock pins, each once, in the order
# found.
proc port_clock_pins {clock inputs outputs} {
  set points {}
  if {[llength $inputs]} {
    set points [get_fanout -from [get_ports $inputs] -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    set points [concat $points [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  }
  set pins {}
  foreach point $points {
    set cell [get_cells -quiet -of_objects $point]
    if {$cell eq ""} continue
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq "" || [dict exists $pins [get_full_name $pin]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}

# The clk_core ones: the tree stage groups them (flow/top/cts.tcl) and the
# ECO moves single ones back to the mean (flow/top/eco_clock.tcl).
proc clk_core_port_clock_pins {inputs outputs} {
  return [port_clock_pins clk_core $inputs $outputs]
}

# mean arrival over every clk_core register of the top, midway between early
# and late, as the constraints' helper counts it for the port budgets
proc clk_core_register_mean {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  if {[dict size $means] != 1} {
    error "expected clk_core's mean at one corner, found [dict size $means]"
  }
  return [sta::time_sta_ui [lindex [dict values $means] 0]]
}
