# clocks
# in shift the top drives scan_clk on both clock ports, so one clock stands on
# both, under the name and the 10 ns period that the limits give scan_clk
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_div2}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
# the timing views are written without a driving cell, because write_timing_model
# adds the driver's delay to every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# scan_en is left free here, so that its own tree is timed on scan_clk
set inputs [delete_from_list [all_inputs] [get_ports {clk_core clk_div2}]]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
