# clk_core
create_clock -name clk_core -period 941.2 [get_ports clk_core]

# divided clocks
# The dividers are clock gates on clk_core, enabled every second or fourth
# cycle, so each divided clock is high for one clk_core half period. They are
# defined on the gate outputs, because the tree builder crashes on a generated
# clock at the output of the divider count register.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_gen.u_div2_gate.u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clock_gen.u_div4_gate.u_icg/GCLK]

# cfg_clk
# clk_div4 forwarded on its own port, so the configuration master runs in its
# phase and the configuration ports are timed from this pin.
create_generated_clock -name cfg_clk -source [get_pins u_clock_gen.u_div4_gate.u_icg/GCLK] \
  -master_clock clk_div4 -divide_by 1 [get_ports cfg_clk]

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
# Functional mode: the clock muxes pass the divider outputs, and every scan
# flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# adc and decision interfaces
set core_outside [at_mean_arrival clk_core]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -max 330 $adc_inputs
set_input_delay {*}$core_outside -min 0 $adc_inputs
set dec_outputs [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_outside -max 470 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 100 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# configuration interface
set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_input_delay -clock cfg_clk -max 1700 $cfg_inputs
set_input_delay -clock cfg_clk -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_out_data[*] cfg_out_valid cfg_in_ready}]
set_output_delay -clock cfg_clk -max 1700 $cfg_outputs
set_output_delay -clock cfg_clk -min 0 $cfg_outputs

# resets
# The three resets are asynchronous. Each is bounded to one clk_core period, so
# that an assertion reaches every synchronizer within one cycle of the others.
# Release is retimed by crx_reset_sync and crx_sync on their own clocks, so the
# ports have no hold relation with any clock.
set resets [get_ports {rst_core_n rst_div2_n rst_div4_n}]
set_max_delay -ignore_clock_latency -from $resets 941.2
set_false_path -hold -from $resets
