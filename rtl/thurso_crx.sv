module thurso_crx
  import crx_pkg::*;
(
  input  logic         clk_core,
  input  logic         scan_clk,
  output logic         cfg_clk,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,
  input  logic [383:0] adc_data,
  input  logic         adc_valid,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]  scan_out
);

  localparam int SLICE_SAMPLE_BITS = 4 * SAMPLE_BITS * SLICE_INPUTS;

  logic                                           clk_core_gated;
  logic                                           clk_div2;
  logic                                           clk_div4;
  logic [1:0]                                     div_count;

  logic                                           core_rst_n;
  logic                                           div4_rst_n;
  logic                                           div2_rst_n;
  logic                                           div2_sync;
  logic                                           div2_req;

  logic [NUM_SLICES-1:0][SLICE_SAMPLE_BITS-1:0]   slice_in_samples;
  logic [NUM_SLICES-1:0]                          slice_in_valid;
  logic [NUM_SLICES-1:0][1:0]                     slice_in_index;
  logic [NUM_SLICES-1:0][7:0]                     slice_dec_bits;
  logic [NUM_SLICES-1:0][GRAD_BITS*NUM_COEFS-1:0] slice_grad;
  logic [NUM_SLICES-1:0]                          slice_grad_valid;
  logic [NUM_SLICES-1:0][13:0]                    slice_stat_phase;
  logic [NUM_SLICES-1:0][2:0]                     slice_stat_errors;

  // The decision valid and the word count are taken from slice 0 alone, since
  // every slice sees the same words.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_SLICES-1:0]                          slice_dec_valid;
  logic [NUM_SLICES-1:0][1:0]                     slice_stat_words;
  // verilator lint_on UNUSEDSIGNAL

  logic [COEF_BITS*NUM_COEFS-1:0]                 taps;
  logic [15:0]                                    phasor;
  logic [PHASE_BITS-1:0]                          phase;
  logic [6:0]                                     detect_errors;
  logic [2:0]                                     detect_words;

  logic                                           adapt_en;
  logic                                           phase_en;
  logic                                           interval;
  logic [1:0]                                     grad_rule;
  logic [3:0]                                     step;
  logic [8:0]                                     ref_amp;
  logic [8:0]                                     err_thresh;
  logic [3:0]                                     kp;
  logic [3:0]                                     ki;
  logic [15:0]                                    lock_thresh;
  logic [15:0]                                    lock_window;
  logic [3:0]                                     snap_interval;
  logic                                           locked;
  logic                                           frozen;
  logic [7:0]                                     ring_pointer;
  logic                                           load_req;
  logic [ENGINE_BITS*NUM_COEFS-1:0]               load_taps;
  logic                                           phase_load;
  logic [PHASE_BITS-1:0]                          phase_value;
  logic                                           hist_req;
  logic [7:0]                                     hist_index;
  logic [255:0]                                   hist_data;
  logic                                           resume;
  logic                                           div2_hold;
  logic                                           in_ready;
  logic                                           out_valid;

  // clocks
  crx_clock_gen u_clock_gen (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .clk_core_gated(clk_core_gated),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .div_count(div_count)
  );

  assign cfg_clk = clk_div4;

  // resets
  crx_reset_sync u_core_reset (
    .clk(clk_core_gated),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  crx_reset_sync u_div4_reset (
    .clk(clk_div4),
    .rst_n(rst_core_n & rst_div4_n),
    .test_mode(test_mode),
    .rst_sync_n(div4_rst_n)
  );

  crx_sync u_div2_request (
    .clk(clk_div4),
    .clear_n(rst_core_n),
    .d(rst_div2_n),
    .q(div2_sync)
  );

  assign div2_req = ~div2_sync & ~test_mode;

  // input distribution
  crx_input_dist u_input_dist (
    .clk_core(clk_core_gated),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .div_count(div_count),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .slice_samples(slice_in_samples),
    .slice_valid(slice_in_valid),
    .slice_index(slice_in_index)
  );

  // slices
  crx_slice u_slice_0 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .in_valid(slice_in_valid[0]),
    .in_samples(slice_in_samples[0]),
    .in_index(slice_in_index[0]),
    .dec_valid(slice_dec_valid[0]),
    .dec_bits(slice_dec_bits[0]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[0]),
    .grad_valid(slice_grad_valid[0]),
    .stat_phase(slice_stat_phase[0]),
    .stat_errors(slice_stat_errors[0]),
    .stat_words(slice_stat_words[0])
  );

  crx_slice u_slice_1 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .in_valid(slice_in_valid[1]),
    .in_samples(slice_in_samples[1]),
    .in_index(slice_in_index[1]),
    .dec_valid(slice_dec_valid[1]),
    .dec_bits(slice_dec_bits[1]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[1]),
    .grad_valid(slice_grad_valid[1]),
    .stat_phase(slice_stat_phase[1]),
    .stat_errors(slice_stat_errors[1]),
    .stat_words(slice_stat_words[1])
  );

  crx_slice u_slice_2 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .in_valid(slice_in_valid[2]),
    .in_samples(slice_in_samples[2]),
    .in_index(slice_in_index[2]),
    .dec_valid(slice_dec_valid[2]),
    .dec_bits(slice_dec_bits[2]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[2]),
    .grad_valid(slice_grad_valid[2]),
    .stat_phase(slice_stat_phase[2]),
    .stat_errors(slice_stat_errors[2]),
    .stat_words(slice_stat_words[2])
  );

  crx_slice u_slice_3 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .in_valid(slice_in_valid[3]),
    .in_samples(slice_in_samples[3]),
    .in_index(slice_in_index[3]),
    .dec_valid(slice_dec_valid[3]),
    .dec_bits(slice_dec_bits[3]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[3]),
    .grad_valid(slice_grad_valid[3]),
    .stat_phase(slice_stat_phase[3]),
    .stat_errors(slice_stat_errors[3]),
    .stat_words(slice_stat_words[3])
  );

  crx_slice u_slice_4 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .in_valid(slice_in_valid[4]),
    .in_samples(slice_in_samples[4]),
    .in_index(slice_in_index[4]),
    .dec_valid(slice_dec_valid[4]),
    .dec_bits(slice_dec_bits[4]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[4]),
    .grad_valid(slice_grad_valid[4]),
    .stat_phase(slice_stat_phase[4]),
    .stat_errors(slice_stat_errors[4]),
    .stat_words(slice_stat_words[4])
  );

  crx_slice u_slice_5 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .in_valid(slice_in_valid[5]),
    .in_samples(slice_in_samples[5]),
    .in_index(slice_in_index[5]),
    .dec_valid(slice_dec_valid[5]),
    .dec_bits(slice_dec_bits[5]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[5]),
    .grad_valid(slice_grad_valid[5]),
    .stat_phase(slice_stat_phase[5]),
    .stat_errors(slice_stat_errors[5]),
    .stat_words(slice_stat_words[5])
  );

  crx_slice u_slice_6 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .in_valid(slice_in_valid[6]),
    .in_samples(slice_in_samples[6]),
    .in_index(slice_in_index[6]),
    .dec_valid(slice_dec_valid[6]),
    .dec_bits(slice_dec_bits[6]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[6]),
    .grad_valid(slice_grad_valid[6]),
    .stat_phase(slice_stat_phase[6]),
    .stat_errors(slice_stat_errors[6]),
    .stat_words(slice_stat_words[6])
  );

  crx_slice u_slice_7 (
    .clk_core(clk_core_gated),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .in_valid(slice_in_valid[7]),
    .in_samples(slice_in_samples[7]),
    .in_index(slice_in_index[7]),
    .dec_valid(slice_dec_valid[7]),
    .dec_bits(slice_dec_bits[7]),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(slice_grad[7]),
    .grad_valid(slice_grad_valid[7]),
    .stat_phase(slice_stat_phase[7]),
    .stat_errors(slice_stat_errors[7]),
    .stat_words(slice_stat_words[7])
  );

  // decision output
  crx_decision_out u_decision_out (
    .clk_core(clk_core_gated),
    .core_rst_n(core_rst_n),
    .slice_bits(slice_dec_bits),
    .slice_valid(slice_dec_valid[0]),
    .dec_data(dec_data),
    .dec_valid(dec_valid)
  );

  // tap update engine
  crx_tap_update u_tap_update (
    .clk_div2(clk_div2),
    .div2_rst_n(div2_rst_n),
    .slice_grad(slice_grad),
    .slice_grad_valid(slice_grad_valid),
    .step(step),
    .load_req(load_req),
    .load_taps(load_taps),
    .taps(taps)
  );

  // phase loop and lock
  crx_phase_loop u_phase_loop (
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .div2_rst_n(div2_rst_n),
    .div4_rst_n(div4_rst_n),
    .stat_phase(slice_stat_phase),
    .stat_errors(slice_stat_errors),
    .stat_words(slice_stat_words[0]),
    .phase_en(phase_en),
    .kp(kp),
    .ki(ki),
    .phase_load(phase_load),
    .phase_value(phase_value),
    .detect_errors(detect_errors),
    .detect_words(detect_words),
    .phase(phase),
    .phasor(phasor)
  );

  crx_lock_detect u_lock_detect (
    .clk_div4(clk_div4),
    .div4_rst_n(div4_rst_n),
    .div2_rst_n(div2_rst_n),
    .errors(detect_errors),
    .words(detect_words),
    .lock_thresh(lock_thresh),
    .lock_window(lock_window),
    .locked(locked)
  );

  // configuration
  crx_config u_config (
    .clk_div4(clk_div4),
    .div4_rst_n(div4_rst_n),
    .div2_req(div2_req),
    .in_data(cfg_in_data),
    .in_valid(cfg_in_valid),
    .in_ready(in_ready),
    .out_data(cfg_out_data),
    .out_valid(out_valid),
    .out_ready(cfg_out_ready),
    .adapt_en(adapt_en),
    .phase_en(phase_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .step(step),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .kp(kp),
    .ki(ki),
    .lock_thresh(lock_thresh),
    .lock_window(lock_window),
    .snap_interval(snap_interval),
    .locked(locked),
    .frozen(frozen),
    .ring_pointer(ring_pointer),
    .phase(phase),
    .load_req(load_req),
    .load_taps(load_taps),
    .phase_load(phase_load),
    .phase_value(phase_value),
    .hist_req(hist_req),
    .hist_index(hist_index),
    .hist_data(hist_data),
    .resume(resume),
    .div2_hold(div2_hold),
    .div2_rst_n(div2_rst_n)
  );

  // The synchronizer output falls without a clock edge, so both handshakes
  // close at once when a reset of the clk_div4 domain is asserted.
  assign cfg_in_ready = in_ready & div4_rst_n;
  assign cfg_out_valid = out_valid & div4_rst_n;

  // tap history
  crx_tap_history u_tap_history (
    .clk_div4(clk_div4),
    .div4_rst_n(div4_rst_n),
    .scan_en(scan_en),
    .locked(locked),
    .div2_hold(div2_hold),
    .resume(resume),
    .snap_interval(snap_interval),
    .taps_now(taps),
    .phase_now(phase),
    .hist_req(hist_req),
    .hist_index(hist_index),
    .hist_data(hist_data),
    .frozen(frozen),
    .ring_pointer(ring_pointer)
  );

  // top-level chains are stitched by the flow
  assign scan_out[39:32] = '0;

endmodule
