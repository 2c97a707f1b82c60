# clocks
# in shift the top drives scan_clk on both clock ports of the slice. Each port
# gets its own clock so that the two trees are measured apart, and the two are
# timed together because they share their source.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
create_clock -name scan_clk_div2 -period 10000 [get_ports clk_div2]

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

# scan_en is left free here, so that its own tree is timed on scan_clk
set core_inputs [get_ports {scan_en in_valid in_samples[*] in_index[*] core_rst_n scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {dec_valid dec_bits[*] scan_out[0] scan_out[1] scan_out[2]}]
set core_outside [at_mean_arrival scan_clk]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set div2_inputs [get_ports {taps[*] phasor[*] adapt_en interval grad_rule[*] ref_amp[*] err_thresh[*] div2_rst_n scan_in[3]}]
set div2_outputs [get_ports {grad[*] grad_valid stat_phase[*] stat_errors[*] stat_words[*] scan_out[3]}]
set div2_outside [at_mean_arrival scan_clk_div2]
set_input_delay {*}$div2_outside -max 2000 $div2_inputs
set_input_delay {*}$div2_outside -min 0 $div2_inputs
set_output_delay {*}$div2_outside -max 2000 $div2_outputs
set_output_delay {*}$div2_outside -min 0 $div2_outputs
