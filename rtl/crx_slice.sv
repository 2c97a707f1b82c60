module crx_slice
  import crx_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_div2,
  input  logic                           core_rst_n,
  input  logic                           div2_rst_n,
  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                     scan_out,
  input  logic                           in_valid,
  input  logic [24*SLICE_INPUTS-1:0]     in_samples,
  input  logic [1:0]                     in_index,
  output logic                           dec_valid,
  output logic [7:0]                     dec_bits,
  input  logic [COEF_BITS*NUM_COEFS-1:0] taps,
  input  logic [15:0]                    phasor,
  input  logic                           adapt_en,
  input  logic                           interval,
  input  logic [1:0]                     grad_rule,
  input  logic [8:0]                     ref_amp,
  input  logic [8:0]                     err_thresh,
  output logic [GRAD_BITS*NUM_COEFS-1:0] grad,
  output logic                           grad_valid,
  output logic [13:0]                    stat_phase,
  output logic [2:0]                     stat_errors,
  output logic [1:0]                     stat_words
);

  logic [COEF_BITS*NUM_COEFS-1:0]     taps_use;
  logic [(COEF_BITS+2)*NUM_COEFS-1:0] taps_triple;
  logic [23:0]                    phasor_digits;
  logic                           adapt_q;
  logic                           interval_q;
  logic [1:0]                     rule_q;
  logic [8:0]                     ref_amp_q;
  logic [8:0]                     err_thresh_q;

  logic [24*SLICE_INPUTS-1:0] samples_q;
  logic [79:0]                z;
  logic                       z_valid;
  logic [1:0]                 z_index;
  logic [79:0]                y;
  logic                       y_valid;
  logic [1:0]                 y_index;
  logic [1:0]                 dec_index;
  logic [87:0]                dec_error;

  // chains are stitched by the flow
  assign scan_out = '0;

  crx_tap_hold u_tap_hold (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .div2_rst_n(div2_rst_n),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .taps_use(taps_use),
    .taps_triple(taps_triple),
    .phasor_digits(phasor_digits),
    .adapt_q(adapt_q),
    .interval_q(interval_q),
    .rule_q(rule_q),
    .ref_amp_q(ref_amp_q),
    .err_thresh_q(err_thresh_q)
  );

  crx_mimo_eq u_mimo_eq (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_samples(in_samples),
    .in_index(in_index),
    .taps_use(taps_use),
    .taps_triple(taps_triple),
    .samples_q(samples_q),
    .z(z),
    .z_valid(z_valid),
    .z_index(z_index)
  );

  crx_derotate u_derotate (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .z(z),
    .z_valid(z_valid),
    .z_index(z_index),
    .phasor_digits(phasor_digits),
    .y(y),
    .y_valid(y_valid),
    .y_index(y_index)
  );

  crx_decide u_decide (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .y(y),
    .y_valid(y_valid),
    .y_index(y_index),
    .ref_amp_q(ref_amp_q),
    .err_thresh_q(err_thresh_q),
    .dec_valid(dec_valid),
    .dec_bits(dec_bits),
    .dec_index(dec_index),
    .dec_error(dec_error),
    .stat_phase(stat_phase),
    .stat_errors(stat_errors),
    .stat_words(stat_words)
  );

  crx_gradient u_gradient (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .samples_q(samples_q),
    .phasor_digits(phasor_digits),
    .dec_valid(dec_valid),
    .dec_index(dec_index),
    .dec_error(dec_error),
    .adapt_en(adapt_en),
    .adapt_q(adapt_q),
    .interval_q(interval_q),
    .rule_q(rule_q),
    .grad(grad),
    .grad_valid(grad_valid)
  );

endmodule
