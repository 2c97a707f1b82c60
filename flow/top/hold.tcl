# Hold is repaired a corner at a time, at SS with the tree and here at FF.
# With both loaded, the divided clocks took the slow latency up to their
# gates at the fast corner as well, which made up hold misses of 300 to 400 ps
# between the divided clocks that one corner at a time does not have. Each
# corner is needed, since the generator's enable registers are clocked ahead
# of the tree, and that skew is larger at SS.
source [file dirname [info script]]/kit.tcl
read_db $::env(HOLD_DB_IN)
apply_kit_settings
source [file dirname [info script]]/layers.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc [lindex $::env(TOP_SDC) 0]

repair_timing -hold -hold_margin 15
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(TOP_DIR)/reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_hold_paths.rpt
report_worst_slack -min

# generator outputs at FF, as the tree stage reports them at SS
set file [open $reports/4_cts_generator_pins.txt]
set pins [read -nonewline $file]
close $file
set file [open $reports/4_cts_generator_FF.rpt w]
set arrivals {}
foreach pin $pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  lappend arrivals $arrival
  puts $file [format "%s %.1f ps" $pin $arrival]
}
puts $file [format "spread %.1f ps" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $file

write_db $::env(HOLD_DB_OUT)
