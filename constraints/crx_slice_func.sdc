# clocks
create_clock -name clk_core -period 941.2 [get_ports clk_core]

# clk_div2 is a clock gate on clk_core at the top, so it is high for one clk_core half period
create_clock -name clk_div2 -period 1882.4 -waveform {0 470.6} [get_ports clk_div2]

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

# shift is off in this mode, and scan_en reaches every flop and the clock gate
set_case_analysis 0 [get_ports scan_en]

# boundary
# the timing views are written without a driving cell, because write_timing_model
# adds the driver's delay to every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk_core ports
# each input comes from a register of the top next to the slice and each output
# goes to one. The top side carries the clock-to-output, up to 60 um of wire and
# the skew between the levels, so it gets 565 ps (60%). The slice keeps 348 ps
# after uncertainty for one buffer and the wire to its first register.
set core_inputs [get_ports {in_valid in_samples[*] in_index[*] core_rst_n scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {dec_valid dec_bits[*] scan_out[0] scan_out[1] scan_out[2]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 565 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 565 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# clk_div2 ports
# the tap bus starts at the engine and the gradients end at gather registers of
# the top, up to about 250 um away along a column, so the top gets 1300 ps (69%).
# The slice keeps 554 ps after uncertainty, and every one of these paths ends or
# starts at a register next to the pin.
set div2_inputs [get_ports {taps[*] phasor[*] adapt_en interval grad_rule[*] ref_amp[*] err_thresh[*] div2_rst_n scan_in[3]}]
set div2_outputs [get_ports {grad[*] grad_valid stat_phase[*] stat_errors[*] stat_words[*] scan_out[3]}]
set div2_outside [at_mean_arrival clk_div2]
set_input_delay {*}$div2_outside -max 1300 $div2_inputs
set_input_delay {*}$div2_outside -min 0 $div2_inputs
set_output_delay {*}$div2_outside -max 1300 $div2_outputs
set_output_delay {*}$div2_outside -min 0 $div2_outputs
