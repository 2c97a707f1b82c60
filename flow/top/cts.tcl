source [file dirname [info script]]/kit.tcl
read_db $::env(CTS_DB_IN)
apply_kit_settings
source [file dirname [info script]]/layers.tcl
read_sdc [lindex $::env(TOP_SDC) 0]

# generator outputs
# the muxes drive the slices' clock pins and cfg_clk before the trees exist
set block [ord::get_db_block]
set slice [$block findInst u_slice_0]
set generator_outputs {}
set roots {}
set root_buffers {}
foreach clock {clk_core clk_div2 clk_div4} net [list [[$slice findITerm clk_core] getNet] \
    [[$slice findITerm clk_div2] getNet] [[$block findBTerm cfg_clk] getNet]] {
  set output [$net getFirstOutput]
  if {$clock eq "clk_div4"} {
    # cfg_clk has a port buffer after the mux
    set output [[[$output getInst] findITerm A] getNet]
    set net $output
    set output [$net getFirstOutput]
  }
  lappend generator_outputs [[$output getInst] getName]/[[$output getMTerm] getName]

  # Each mux drives one buffer beside it, so that the three see the same load
  # whatever their trees are. The trees hang from these buffers. The tool
  # numbers the buffer's name and keeps the old net on its output. The cell is
  # kept out of the tree's buffer list, because the tree builder skips a net
  # that such a buffer drives (CTS-0105) and would leave it unbuffered.
  set box [[$output getInst] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[ord::dbu_to_microns [$box yMin]] - 0.27}]] \
    -buffer_name ${clock}_root -net_name ${clock}_root]
  lappend roots $clock [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  lappend root_buffers [get_full_name $buffer] [$output getInst]
}

# the history macros' gate
# its output net is renamed, because the tree builder does not find a listed
# net by a name with escaped brackets
set tree_nets [dict values $roots]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![string match u_clock_gen.* [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename history_ram_clk
    lappend tree_nets history_ram_clk
  }
}

# clock trees
# Each tree starts at its clock mux in the generator at the notch, and the net
# from the clk_core pin to the three gates is left as placed, beside the pin.
# Built together, the tree builder would delay the gates' inputs to balance the
# trees below them, which parts the generator's outputs by hundreds of ps. The
# slices are sinks whose own trees the views give as insertion delay.
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# The tree builder moves each root buffer to the middle of the tree below it,
# which put the clk_div4 buffer 130 um from its mux and gave that mux's output
# a slew of 500 ps. Each is put back beside its mux, where the three muxes
# see the same load, and the tree's first wire runs from there.
foreach {name mux} $root_buffers {
  set box [$mux getBBox]
  [$block findInst $name] setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [[$mux getMaster] getHeight]}]
}
detailed_placement

set ::clock_tree_built 1
read_sdc [lindex $::env(TOP_SDC) 0]
estimate_parasitics -placement
if {[info exists ::env(CTS_TREE_DB)]} {
  write_db $::env(CTS_TREE_DB)
}

# generator outputs
# The three mux outputs must leave within 15 ps of each other, see the
# specification. Each drives one root buffer.
set reports $::env(TOP_DIR)/reports
set file [open $reports/4_cts_generator.rpt w]
set arrivals {}
foreach pin $generator_outputs {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  lappend arrivals $arrival
  puts $file [format "%s %.1f ps" $pin $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $file [format "spread %.1f ps" $spread]
close $file
set file [open $reports/4_cts_generator_pins.txt w]
puts $file $generator_outputs
close $file

# clk_div2 against clk_core at the top's registers
# clk_div4 comes out latest of the three, and delaying the other two to meet
# it took clk_core past its insertion limit, so only clk_div2 is raised.
source [file dirname [info script]]/../clock_balance.tcl
balance_clock_roots [dict filter $roots key clk_core clk_div2] BUFx4_ASAP7_75t_L 20.0 5

# timing repair with the tree in place
# the constraints are read again, so that the port budgets follow the tree
read_sdc [lindex $::env(TOP_SDC) 0]
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 15

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency > $reports/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_paths.rpt
report_worst_slack -max
report_tns

write_db $::env(CTS_DB_OUT)
