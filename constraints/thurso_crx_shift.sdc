# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# clk_core
# The divider count still runs on clk_core in shift, while the clock muxes pass
# scan_clk to every other register.
create_clock -name clk_core -period 941.2 [get_ports clk_core]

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

# The history macros have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# mode
# Shift mode: the clock muxes select scan_clk, the synchronizer outputs are held
# inactive, and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# data ports
set scan_outside [at_mean_arrival scan_clk]
set resets [get_ports {rst_core_n rst_div2_n rst_div4_n}]
set data_inputs [get_ports {adc_data[*] adc_valid cfg_in_data[*] cfg_in_valid cfg_out_ready test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 2000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
# cfg_clk forwards scan_clk in this mode and is timed as a data output.
set data_outputs [get_ports {dec_data[*] dec_valid cfg_clk cfg_in_ready cfg_out_data[*] cfg_out_valid scan_out[*]}]
set_output_delay {*}$scan_outside -max 2000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# resets
# The resets are asynchronous in this mode too. Each is bounded to one clk_core
# period, and release has no hold relation with any clock because the
# synchronizers retime it.
set_max_delay -ignore_clock_latency -from $resets 941.2
set_false_path -hold -from $resets

# divider crossing
# The divider count stays on clk_core while every other register shifts on
# scan_clk, and the two clocks have no common period. Its only crossing, the
# word index into crx_input_dist, is never captured because every scan flop
# takes SI in this mode. It is bounded instead of being timed between
# unrelated edges. The bound is one and a half clk_core periods, because in
# the functional mode the divider register is clocked at the port, ahead of
# the clk_div2 tree, so hold repair delays the index by about the tree's
# latency and setup allows one period plus that latency.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk] 1411.8
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
