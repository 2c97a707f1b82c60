set level $::env(SCAN_LEVEL)
read_db $::env(SCAN_DB_IN)
set block [ord::get_db_block]

# The slice sees scan_clk on both of its clock ports, so each port is a
# domain. At the top every domain is one gate of the clock generator, and only
# the registers behind a clock mux see scan_clk.
switch $level {
  slice {
    set domain_roots {port:clk_core clk_core port:clk_div2 clk_div2}
    set shift_clocks {port:clk_core port:clk_div2}
    set synchronizers {}
    set first_port 0
    set chain_total 4
    set fixed_chains {clk_core 3 clk_div2 1}
  }
  top {
    set domain_roots {
      gate:u_clock_gen.u_core_gate.u_icg clk_core
      gate:u_clock_gen.u_div2_gate.u_icg clk_div2
      gate:u_clock_gen.u_div4_gate.u_icg clk_div4
    }
    set shift_clocks {port:scan_clk}
    set synchronizers {u_core_reset u_div4_reset u_div2_request}
    set first_port 32
    set chain_total 8
    set fixed_chains {}
  }
  default {
    error "SCAN_LEVEL must be slice or top, not $level"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {box} {
  return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
    [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# clock sources
# Every cell on a clock net is passed through to its inputs, except a clock
# gate, which is passed through its CLK pin alone and named as a source.
array set source_cache {}
proc clock_sources {net} {
  global source_cache
  set key [$net getName]
  if {[info exists source_cache($key)]} {
    return $source_cache($key)
  }
  set source_cache($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources port:[$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend sources gate:[$inst getName]
      lappend sources {*}[clock_sources [[$inst findITerm CLK] getNet]]
    } elseif {[is_sequential $master]} {
      lappend sources cell:[$inst getName]
    } else {
      foreach input [input_nets $inst] {
        lappend sources {*}[clock_sources $input]
      }
    }
  }
  set source_cache($key) [lsort -unique $sources]
  return $source_cache($key)
}

# Nets left without a load are removed with the ties and buffers that drove
# them, back to the first net that still has a load or a port.
set removed 0
proc prune {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs [input_nets $inst]
    odb::dbInst_destroy $inst
    incr ::removed
    foreach input $inputs {
      prune $input
    }
  }
  odb::dbNet_destroy $net
}

# flops by domain
set domain_flops {}
set unchained {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_sequential $master] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set reasons {}
  set owner [lindex [split $name .] 0]
  if {$owner in $synchronizers} {
    lappend reasons "synchronizer $owner"
    dict incr synchronizer_flops $owner
  }
  if {![string match SDFH* [$master getName]]} {
    lappend reasons "no scan twin ([$master getName])"
  }
  if {[llength $reasons]} {
    lappend unchained [list $name [join $reasons ", "]]
    continue
  }
  set sources [clock_sources [[$inst findITerm CLK] getNet]]
  set shifted 0
  foreach clock $shift_clocks {
    if {$clock in $sources} {
      set shifted 1
    }
  }
  if {!$shifted} {
    lappend unchained [list $name "no shift clock, clocked from $sources"]
    continue
  }
  set domains {}
  foreach {root domain} $domain_roots {
    if {$root in $sources} {
      lappend domains $domain
    }
  }
  if {[llength [lsort -unique $domains]] != 1} {
    error "$name has clock sources $sources, which give the domains {$domains}"
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend domain_flops [lindex $domains 0] [list $inst $x $y]
}

# Synchronizers are found by instance name, so a renamed one would land on
# a chain unnoticed.
foreach owner $synchronizers {
  if {![dict exists $synchronizer_flops $owner]} {
    error "no flops of the synchronizer $owner"
  }
}

# chains per domain
# The top gives every domain one chain and each further chain to the domain
# whose chains are then the longest, which keeps the longest chain shortest.
set domains {}
foreach {root domain} $domain_roots {
  if {[dict exists $domain_flops $domain]} {
    lappend domains $domain
  }
}
if {[llength $fixed_chains]} {
  foreach domain $domains {
    if {![dict exists $fixed_chains $domain]} {
      error "the $level has flops on $domain, which has no chain"
    }
  }
  set chain_counts $fixed_chains
} else {
  set chain_counts {}
  foreach domain $domains {
    dict set chain_counts $domain 1
  }
  for {set chain [llength $domains]} {$chain < $chain_total} {incr chain} {
    set longest ""
    set longest_length 0
    foreach domain $domains {
      set length [expr {double([llength [dict get $domain_flops $domain]]) / [dict get $chain_counts $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chain_counts $longest
  }
}
if {[tcl::mathop::+ {*}[dict values $chain_counts]] != $chain_total} {
  error "chains $chain_counts do not add up to $chain_total"
}

# scan ports
proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [centre [[lindex [$bterm getBPins] 0] getBBox]]
}

set pins {}
for {set port $first_port} {$port < $first_port + $chain_total} {incr port} {
  lappend pins {*}[port_centre "scan_in\[$port\]"] {*}[port_centre "scan_out\[$port\]"]
}
set origin_x [expr {[tcl::mathop::+ {*}[lmap {x y} $pins {set x}]] * 2.0 / [llength $pins]}]
set origin_y [expr {[tcl::mathop::+ {*}[lmap {x y} $pins {set y}]] * 2.0 / [llength $pins]}]
lassign [centre [$block getCoreArea]] core_x core_y
set base [expr {atan2($core_y - $origin_y, $core_x - $origin_x)}]

# Angles are taken from the direction of the core centre, so the cut at
# plus and minus pi falls behind the scan pins, outside the die.
proc angle {x y ox oy base} {
  set pi 3.141592653589793
  set value [expr {atan2($y - $oy, $x - $ox) - $base}]
  while {$value > $pi} {
    set value [expr {$value - 2 * $pi}]
  }
  while {$value <= -$pi} {
    set value [expr {$value + 2 * $pi}]
  }
  return $value
}

proc path_length {points} {
  set length 0.0
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    lassign [lrange $points [expr {$i - 2}] [expr {$i + 1}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# A chain is cut into an even number of wedges of equal count around the
# midpoint of its two pins and runs out along one wedge and back along the
# next, so it starts and ends beside its pins. The wedge count that gives the
# shortest wire is kept.
proc order_chain {flops in_pin out_pin base} {
  lassign $in_pin in_x in_y
  lassign $out_pin out_x out_y
  set ox [expr {($in_x + $out_x) / 2.0}]
  set oy [expr {($in_y + $out_y) / 2.0}]
  set polar {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend polar [list $inst $x $y [angle $x $y $ox $oy $base] [expr {hypot($x - $ox, $y - $oy)}]]
  }
  set polar [lsort -real -index 3 $polar]
  set count [llength $polar]
  set best_length Inf
  for {set wedges 2} {$wedges <= max(2, $count / 2)} {incr wedges 2} {
    set order {}
    for {set wedge 0} {$wedge < $wedges} {incr wedge} {
      set first [expr {$wedge * $count / $wedges}]
      set last [expr {($wedge + 1) * $count / $wedges - 1}]
      set direction [expr {$wedge % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real $direction -index 4 [lrange $polar $first $last]]
    }
    set points [list $in_x $in_y]
    foreach flop $order {
      lappend points [lindex $flop 1] [lindex $flop 2]
    }
    lappend points $out_x $out_y
    set length [path_length $points]
    if {$length < $best_length} {
      set best_length $length
      set best_order $order
      set best_wedges $wedges
    }
  }
  return [list [lmap flop $best_order {lindex $flop 0}] $best_length $best_wedges]
}

# scan_in reaches the first SI past any port buffer
proc scan_in_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# scan_out is tied low in the RTL. The tie is found behind the port buffers,
# and the input that it drives is moved to the last QN.
set added 0
proc drive_scan_out {name qn_net near} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "$name is driven by $master ([$inst getName]), not by a tie"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {$sink ne $bterm} {
    $sink disconnect
    $sink connect $qn_net
    prune $net
    return
  }

  # A port tied without a buffer gets one, so that the QN does not drive the
  # port wire as well as its own loads.
  odb::dbInst_destroy $inst
  incr ::removed
  set buffer_name [string map {[ _ ] ""} $name]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  lassign $near x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $qn_net
  [$buffer findITerm Y] connect $net
  incr ::added
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

proc connect_si {inst net} {
  set si [$inst findITerm SI]
  set old [$si getNet]
  $si disconnect
  if {$old ne "NULL"} {
    prune $old
  }
  $si connect $net
}

# partition and stitch
set port $first_port
set chains {}
foreach domain $domains {
  set flops {}
  foreach flop [dict get $domain_flops $domain] {
    lassign $flop inst x y
    lappend flops [list $inst $x $y [angle $x $y $origin_x $origin_y $base]]
  }
  set flops [lsort -real -index 3 $flops]
  set count [llength $flops]
  set parts [dict get $chain_counts $domain]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    if {![llength $group]} {
      error "$domain has $count flops for $parts chains"
    }
    set in_name "scan_in\[$port\]"
    set out_name "scan_out\[$port\]"
    lassign [order_chain $group [port_centre $in_name] [port_centre $out_name] $base] order wire wedges
    puts [format "chain %d on %s: %d flops in %d wedges, %.1f um" $port $domain [llength $order] $wedges $wire]

    connect_si [lindex $order 0] [scan_in_net $in_name]
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
      connect_si $next [qn_net $previous]
    }
    set last [lindex $order end]
    drive_scan_out $out_name [qn_net $last] [centre [$last getBBox]]

    lappend chains [list $port $domain [llength $order] $wire [[lindex $order 0] getName] [$last getName]]
    incr port
  }
}

# A cell added at a tied port needs its supplies and a legal site.
if {$added} {
  global_connect
  detailed_placement
  check_placement
}

# chain report
# Every SDFH inverts from SI to QN, so a chain inverts once per flop.
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-9s %7s %11s %10s  %s" chain domain length inversions wire_um "first, last"]
foreach chain $chains {
  lassign $chain index domain length wire first last
  puts $report [format "%-6d %-9s %7d %11d %10.1f  %s %s" $index $domain $length $length $wire $first $last]
}
if {[llength $unchained]} {
  puts $report ""
  puts $report [format "%-6s %s" off reason]
}
foreach entry $unchained {
  lassign $entry name reason
  puts $report [format "%-6s %s, %s" off $name $reason]
}
close $report

set chained [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
puts "scan chains: [llength $chains], flops chained $chained, off chains [llength $unchained],\
  cells removed $removed, cells added $added"
write_db $::env(SCAN_DB_OUT)
