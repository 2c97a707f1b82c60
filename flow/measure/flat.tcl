source [file dirname [info script]]/clock_tree.tcl
tighten_limits

set corner $::env(MEASURE_CORNER)
set sdc_file $::env(MEASURE_SDC)
set mode [lindex [split [file rootname [file tail $sdc_file]] _] end]
set title "thurso_crx flat $mode $corner"

# a kit warning about timing groups on output pins
suppress_msg 1212

foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_liberty $::env(RAM_LIB)

# The slice is linked from its own netlist, so its Liberty view is not read.
read_verilog $::env(MEASURE_TOP_NETLIST)
read_verilog $::env(MEASURE_SLICE_NETLIST)
link_design thurso_crx

set slices {}
foreach instance [get_cells -filter "ref_name == crx_slice" *] {
  lappend slices [get_full_name $instance]
}
set slices [lsort -dictionary $slices]
puts "\n$title: [llength $slices] slices ([join $slices {, }])"
if {[llength $slices] != 8} {
  fail "the top holds [llength $slices] crx_slice instances, not 8"
}

# parasitics
if {$::env(MEASURE_TOP_SPEF) eq "" || $::env(MEASURE_SLICE_SPEF) eq ""} {
  fail "parasitics not read, so these figures are no sign-off"
} else {
  read_spef $::env(MEASURE_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(MEASURE_SLICE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file

# worst setup (max) and hold (min) slack by capturing clock, over the paths
# that the extra arguments of find_timing_paths select
proc worst_slack_by_clock {args} {
  set worst {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
      set slack [get_property $path slack]
      if {![dict exists $worst $clock $side] || $slack < [dict get $worst $clock $side]} {
        dict set worst $clock $side $slack
      }
    }
  }
  return $worst
}

# one row of the table: the clock, its setup and its hold slack or "-"
proc put_slack_row {clock slacks} {
  set cells [lmap side {max min} {
    expr {[dict exists $slacks $side] ? [format %.1f [dict get $slacks $side]] : "-"}
  }]
  puts [format "%-10s %12s %12s" $clock {*}$cells]
}

# setup and hold by capturing clock
puts [format "\n%-10s %12s %12s" clock "setup (ps)" "hold (ps)"]
set worst [worst_slack_by_clock]
if {![dict size $worst]} {
  fail "no timing path found"
}
dict for {clock slacks} $worst {
  put_slack_row $clock $slacks
  foreach side {max min} check {setup hold} {
    if {[dict exists $slacks $side] && [dict get $slacks $side] < [dict get $limits min_slack]} {
      fail [format "%s slack of %s %.1f under %s" $check $clock [dict get $slacks $side] [dict get $limits min_slack]]
    }
  }
}
puts [format "TNS setup %.1f ps, hold %.1f ps" [sta::total_negative_slack -max] [sta::total_negative_slack -min]]

# The same from register to register in the functional mode, for
# information (in shift mode, where every chain is such a path, the search
# ran for over 15 minutes): the port budgets
# above take their reference register from the mean over every register of
# the flat design, the slices' too, while sign-off, which sees the slices as
# blocks, takes it from the top's registers alone, so port paths read
# differently here. The verdict stays on every path above.
if {$mode eq "func"} {
  puts [format "\n%-10s %12s %12s   register to register" clock "setup (ps)" "hold (ps)"]
  dict for {clock slacks} [worst_slack_by_clock -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
    put_slack_row $clock $slacks
  }
}

# insertion, skew and match in the functional mode
if {$mode eq "func"} {
  puts ""
  set sinks [clock_sinks top]
  report_insertion $sinks {clk_core clk_div2 clk_div4} [dict get $limits skew_hierarchy]
  puts ""
  report_partition_insertion $sinks [concat $slices top]
  puts ""
  match_header
  foreach partition [concat $slices top] {
    set skew_limit [dict get $limits [expr {$partition eq "top" ? "skew_hierarchy" : "skew_slice"}]]
    report_match $sinks $partition $skew_limit
  }
  puts ""

  # generator outputs
  # each mux drives the root buffer of its tree
  set arrivals {}
  foreach clock {clk_core clk_div2 clk_div4} {
    set roots [get_cells -quiet ${clock}_root*]
    if {[llength $roots] != 1} {
      fail "[llength $roots] root buffers of $clock found"
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $roots]/A]] -filter "direction==output"]
    if {[llength $driver] != 1} {
      fail "no single driver ahead of [get_full_name $roots]"
      continue
    }
    set arrival [get_property $driver arrival_max_rise]
    lappend arrivals $arrival
    puts [format "generator output %s (%s) %.1f ps" $clock [get_full_name $driver] $arrival]
  }
  if {[llength $arrivals] == 3} {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "generator outputs %.1f ps apart (limit %s ps)" $spread [dict get $limits generator_spread]]
    judge "generator spread" $spread [dict get $limits generator_spread]
  }
  # The generator's own registers take clk_core ahead of its gates. The skew
  # judged above counts them; this line gives it without them, for the
  # record only.
  if {[llength $arrivals] == 3} {
    set core_output [lindex $arrivals 0]
    set below {}
    set ahead 0
    foreach sink $sinks {
      lassign $sink name clock latency
      if {$clock ne "clk_core"} continue
      if {$latency > $core_output} {
        lappend below $latency
      } else {
        incr ahead
      }
    }
    puts [format "clk_core skew over the registers below the generator's output %.1f ps (%d registers ahead of it left out, not judged)" \
      [expr {[tcl::mathfunc::max {*}$below] - [tcl::mathfunc::min {*}$below]}] $ahead]
  }
  puts ""
}

# the default_max_transition of the SRAM view, which OpenSTA does not apply
set channel [open $::env(RAM_LIB)]
set ram_text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1ns"} $ram_text] ||
    ![regexp {default_max_transition\s*:\s*([0-9.]+)} $ram_text -> ram_limit]} {
  error "can't read the time unit and default_max_transition of $::env(RAM_LIB)"
}
report_clock_slew $sdc_file [expr {1000.0 * $ram_limit}]

# SLVT share of the top
# the slices are counted in their own database
set cells 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[string match u_slice_* $name]} continue
  set master [get_property $cell ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set slvt_percent [expr {100.0 * $slvt / $cells}]
puts [format "top cells %d, SLVT %d (%.1f%%, limit %s%%)" $cells $slvt $slvt_percent [dict get $limits slvt_percent]]
judge "SLVT share of the top (%)" $slvt_percent [dict get $limits slvt_percent]

finish $title
