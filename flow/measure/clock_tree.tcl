# limits in ps and percent
# MEASURE_TIGHTEN can lower a limit (raise min_slack) to show that a check fails,
# for example MEASURE_TIGHTEN="skew_slice=10 match=5"
set limits [dict create insertion_clk_core 595 insertion_divided 714 skew_slice 80 skew_hierarchy 100 \
  match 60 generator_spread 15 slvt_percent 35 clock_slew {} min_slack 0]
set failures {}

proc tighten_limits {} {
  global limits
  if {![info exists ::env(MEASURE_TIGHTEN)]} return
  foreach setting $::env(MEASURE_TIGHTEN) {
    if {![regexp {^(\w+)=(-?[0-9.]+)$} $setting -> name value] || ![dict exists $limits $name]} {
      error "MEASURE_TIGHTEN: can't read '$setting'"
    }
    set old [dict get $limits $name]
    if {$old ne "" && (($name eq "min_slack" && $value < $old) || ($name ne "min_slack" && $value > $old))} {
      error "MEASURE_TIGHTEN: $name=$value would relax the limit of $old"
    }
    dict set limits $name $value
    puts "limit $name tightened to $value"
  }
}

proc judge {what value limit} {
  if {$value > $limit} {
    lappend ::failures [format "MEASURE FAIL %s %.1f over %s" $what $value $limit]
  }
}

proc fail {what} {
  lappend ::failures "MEASURE FAIL $what"
}

proc finish {title} {
  if {[llength $::failures]} {
    puts [join $::failures \n]
    exit 1
  }
  puts "MEASURE PASS $title"
}

# active clock edge of a register, from its clock-to-output arc
proc active_edge {pin} {
  global edge_cache
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  set key [get_full_name $cell]/$port
  if {![info exists edge_cache($key)]} {
    set edge_cache($key) ""
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q" && [[$arc_set from] name] eq $port} {
        set edge_cache($key) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $edge_cache($key)
}

# register clock pins as {pin clock latency partition}, the late latency with
# the setup derates, and the partition the slice instance or else the level
proc clock_sinks {level} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set name [get_full_name $pin]
    if {[llength $clocks] > 1} {
      fail "sink $name has [llength $clocks] clocks, so its latency can't be split"
      continue
    }
    set edge [active_edge $pin]
    if {$edge eq ""} {
      fail "sink $name has no clock-to-output arc"
      continue
    }
    set clock [lindex $clocks 0]
    set latency [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
    set partition $level
    regexp {^(u_slice_[0-9]+)/} $name -> partition
    lappend sinks [list $name [get_full_name $clock] $latency $partition]
  }
  return $sinks
}

# {min max mean count} of the latencies of one clock, in one partition or all
proc latency_spread {sinks clock {partition *}} {
  set values {}
  foreach sink $sinks {
    lassign $sink name sink_clock latency sink_partition
    if {$sink_clock eq $clock && [string match $partition $sink_partition]} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    return {}
  }
  set total [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$total / [llength $values]}] [llength $values]]
}

# insertion and skew of each clock over a set of sinks
proc report_insertion {sinks clocks skew_limit} {
  global limits
  puts [format "%-10s %7s %10s %10s %8s" clock sinks "min (ps)" "max (ps)" "skew"]
  foreach clock $clocks {
    set spread [latency_spread $sinks $clock]
    if {![llength $spread]} {
      fail "$clock reaches no register"
      continue
    }
    lassign $spread low high mean count
    puts [format "%-10s %7d %10.1f %10.1f %8.1f" $clock $count $low $high [expr {$high - $low}]]
    if {$clock eq "clk_core"} {
      judge "insertion $clock" $high [dict get $limits insertion_clk_core]
    } else {
      judge "insertion $clock" $high [dict get $limits insertion_divided]
    }
    judge "skew $clock" [expr {$high - $low}] $skew_limit
  }
}

# insertion of each clock in each partition: the latest register against the
# limit, with the earliest beside it
proc report_partition_insertion {sinks partitions} {
  global limits
  puts [format "%-10s %-10s %7s %10s %10s" partition clock sinks "min (ps)" "max (ps)"]
  foreach partition $partitions {
    foreach clock {clk_core clk_div2 clk_div4} {
      set spread [latency_spread $sinks $clock $partition]
      if {![llength $spread]} continue
      lassign $spread low high mean count
      puts [format "%-10s %-10s %7d %10.1f %10.1f" $partition $clock $count $low $high]
      set limit [dict get $limits [expr {$clock eq "clk_core" ? "insertion_clk_core" : "insertion_divided"}]]
      judge "insertion $clock in $partition" $high $limit
    }
  }
}

# mean insertion of clk_core against each divided clock in one partition,
# in ps with the setup derates, and the skew of each there
proc report_match {sinks partition skew_limit} {
  global limits
  set divided {}
  foreach sink $sinks {
    lassign $sink name clock latency sink_partition
    if {$sink_partition eq $partition && $clock ne "clk_core" && $clock ni $divided} {
      lappend divided $clock
    }
  }
  set core [latency_spread $sinks clk_core $partition]
  if {![llength $core] || ![llength $divided]} {
    fail "clk_core or a divided clock reaches no register in $partition"
    return
  }
  lassign $core core_low core_high core_mean
  set core_skew [expr {$core_high - $core_low}]
  foreach clock [lsort $divided] {
    lassign [latency_spread $sinks $clock $partition] low high mean
    set difference [expr {$mean - $core_mean}]
    set skew [expr {$high - $low}]
    puts [format "%-10s %-10s %10.1f %10.1f %10.1f %10.1f %10.1f" \
      $partition $clock $core_mean $mean $difference $core_skew $skew]
    judge "match clk_core/$clock in $partition" [expr {abs($difference)}] [dict get $limits match]
    if {$skew_limit ne ""} {
      judge "skew $clock in $partition" $skew $skew_limit
    }
  }
  if {$skew_limit ne ""} {
    judge "skew clk_core in $partition" $core_skew $skew_limit
  }
}

proc match_header {} {
  puts [format "%-10s %-10s %10s %10s %10s %10s %10s" \
    partition clock "clk_core" "divided" "difference" "core skew" "skew"]
}

# slew at every pin of the clock tree, with the limit that the tool applies there
proc report_clock_slew {sdc_file {fallback_limit ""}} {
  global limits
  set text [read [set channel [open $sdc_file]]]
  close $channel
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
    puts "clock-path slew limit: set_max_transition -clock_path of $sdc_file"
  } else {
    puts "clock-path slew limit: none in $sdc_file, so the max_transition in force (library or SDC) is used"
  }

  set tree_pins {}
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    # the dummy loads that the tree builder adds have open outputs
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    dict set tree_pins [get_full_name $pin] $pin
    dict set nets [get_full_name $net] 1
  }
  if {![dict size $tree_pins]} {
    fail "no clock tree pins found"
    return
  }

  set readings {}
  foreach net [dict keys $nets] {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -verbose -max_count 1000000
    set report [sta::redirect_string_end]
    foreach {all pin limit slew} [regexp -all -inline -line \
        {^Pin (\S+) [v^]\s*\nmax slew\s+(-?[0-9.]+)\s*\nslew\s+(-?[0-9.]+)} $report] {
      dict set readings $pin [list $slew $limit]
    }
  }

  if {![dict size $readings]} {
    fail "no slew check read on the clock nets"
    return
  }

  # OpenSTA applies no limit at the SRAM clock pins, so they get the tightest
  # limit read on the rest of the tree or the one given for them.
  set tree_limit [tcl::mathfunc::min {*}[lmap reading [dict values $readings] {lindex $reading 1}] \
    {*}$fallback_limit]
  set unlimited 0
  dict for {name pin} $tree_pins {
    if {[dict exists $readings $name]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      fail "no slew read at clock pin $name"
      continue
    }
    dict set readings $name [list $slew $tree_limit]
    incr unlimited
  }
  if {$unlimited} {
    puts [format "clock tree: %d pins without a limit of their own get %.1f ps" $unlimited $tree_limit]
  }

  set worst_pin ""
  set worst_slew -1
  set over {}
  set own_limit [dict get $limits clock_slew]
  dict for {pin reading} $readings {
    lassign $reading slew limit
    if {$own_limit ne "" && $own_limit < $limit} {
      set limit $own_limit
    }
    if {$slew > $worst_slew} {
      set worst_pin $pin
      set worst_slew $slew
      set worst_limit $limit
    }
    if {$slew > $limit} {
      lappend over [list $pin $slew $limit]
    }
  }
  puts [format "clock tree: %d pins on %d nets, worst slew %.1f ps at %s (limit %.1f ps), %d over" \
    [dict size $readings] [dict size $nets] $worst_slew $worst_pin $worst_limit [llength $over]]

  # the worst 20 are listed
  foreach reading [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    lassign $reading pin slew limit
    judge "clock slew at $pin" $slew $limit
  }
  if {[llength $over] > 20} {
    fail "clock slew over the limit at [llength $over] pins, the worst 20 listed"
  }
}
