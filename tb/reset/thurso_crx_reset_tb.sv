`define KNOWN(sig) expect_known(`"sig`", $isunknown(sig))

`define KNOWN_SLICE(n) \
  `KNOWN(dut.u_slice_``n.u_mimo_eq.valid_q); \
  `KNOWN(dut.u_slice_``n.u_mimo_eq.product_valid_q); \
  `KNOWN(dut.u_slice_``n.u_mimo_eq.sum_valid_q); \
  `KNOWN(dut.u_slice_``n.u_mimo_eq.z_valid); \
  `KNOWN(dut.u_slice_``n.u_derotate.product_valid_q); \
  `KNOWN(dut.u_slice_``n.u_derotate.y_valid); \
  `KNOWN(dut.u_slice_``n.u_decide.dec_valid); \
  `KNOWN(dut.u_slice_``n.u_decide.word_valid_q); \
  `KNOWN(dut.u_slice_``n.u_decide.prev_valid_q); \
  `KNOWN(dut.u_slice_``n.u_decide.word_errors_q); \
  `KNOWN(dut.u_slice_``n.u_decide.prev_errors_q); \
  `KNOWN(dut.u_slice_``n.u_decide.word_pd_q); \
  `KNOWN(dut.u_slice_``n.u_decide.prev_pd_q); \
  `KNOWN(dut.u_slice_``n.u_decide.stat_words); \
  `KNOWN(dut.u_slice_``n.u_decide.stat_errors); \
  `KNOWN(dut.u_slice_``n.u_decide.stat_phase); \
  `KNOWN(dut.u_slice_``n.u_gradient.sel_valid_q); \
  `KNOWN(dut.u_slice_``n.u_gradient.rot_valid_q); \
  `KNOWN(dut.u_slice_``n.u_gradient.adapt_prev_q); \
  `KNOWN(dut.u_slice_``n.u_gradient.grad_valid); \
  `KNOWN(dut.u_slice_``n.u_gradient.select); \
  `KNOWN(dut.u_slice_``n.u_gradient.first); \
  `KNOWN(dut.u_slice_``n.u_gradient.last); \
  `KNOWN(dut.u_slice_``n.u_gradient.u_acc_gate.u_icg.enable_latch); \
  `KNOWN(dut.u_slice_``n.u_tap_hold.adapt_q); \
  `KNOWN(dut.u_slice_``n.u_tap_hold.interval_q); \
  `KNOWN(dut.u_slice_``n.u_tap_hold.rule_q)

module thurso_crx_reset_tb;

  localparam real PERIOD_NS = 0.9412;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real CFG_DRIVE_NS = 0.15;
  localparam int REG_COUNT = 40;
  localparam int READY_TIMEOUT = 32;
  localparam int RESPONSE_TIMEOUT = 256;
  localparam int TAIL_CYCLES = 64;

  logic clk_core = 0;
  logic scan_clk = 0;
  logic rst_core_n = 1;
  logic rst_div2_n = 1;
  logic rst_div4_n = 1;
  logic [383:0] adc_data = '0;
  logic adc_valid = 0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 0;
  logic cfg_out_ready = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;

  wire cfg_clk;
  wire [63:0] dec_data;
  wire dec_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire [39:0] scan_out;

  thurso_crx dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .cfg_clk(cfg_clk),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // reporting

  int errors = 0;
  string stage = "";
  string findings [$];

  // each finding is printed once, at its first time
  function automatic void fail(string message);
    string finding;
    finding = {stage, ": ", message};
    errors++;
    foreach (findings[i]) if (findings[i] == finding) return;
    findings.push_back(finding);
    $display("  %0.3f ns, %s", $realtime, finding);
  endfunction

  function automatic void expect_known(string name, bit unknown);
    if (unknown) fail({name, " is X or Z"});
  endfunction

  // ports

  bit in_reset_window = 0;
  bit released = 0;

  task automatic check_outputs();
    if (in_reset_window) begin
      if (dec_valid !== 1'b0) fail($sformatf("dec_valid is %b in reset", dec_valid));
      if (cfg_in_ready !== 1'b0) fail($sformatf("cfg_in_ready is %b in reset", cfg_in_ready));
      if (cfg_out_valid !== 1'b0) fail($sformatf("cfg_out_valid is %b in reset", cfg_out_valid));
    end
    if (in_reset_window || released) begin
      `KNOWN(cfg_clk);
      `KNOWN(dec_valid);
      `KNOWN(cfg_in_ready);
      `KNOWN(cfg_out_valid);
      `KNOWN(scan_out);
    end
  endtask

  // sampled in both halves of every clk_core cycle
  always @(posedge clk_core) #(PERIOD_NS / 4.0) check_outputs();
  always @(negedge clk_core) #(PERIOD_NS / 4.0) check_outputs();

  // internal state

  task automatic check_internal();
    `KNOWN(dut.u_clock_gen.count_q);
    `KNOWN(dut.u_clock_gen.core_enable_q);
    `KNOWN(dut.u_core_reset.meta_q);
    `KNOWN(dut.u_core_reset.sync_q);
    `KNOWN(dut.u_div4_reset.meta_q);
    `KNOWN(dut.u_div4_reset.sync_q);
    `KNOWN(dut.u_div2_request.meta_q);
    `KNOWN(dut.u_div2_request.sync_q);

    `KNOWN(dut.u_input_dist.input_valid_q);
    `KNOWN(dut.u_input_dist.input_index_q);
    `KNOWN(dut.u_input_dist.wrap_q);
    `KNOWN(dut.u_input_dist.slice_valid);
    `KNOWN(dut.u_input_dist.slice_index);
    `KNOWN(dut.u_decision_out.collect_valid_q);
    `KNOWN(dut.u_decision_out.output_valid_q);

    `KNOWN_SLICE(0);
    `KNOWN_SLICE(1);
    `KNOWN_SLICE(2);
    `KNOWN_SLICE(3);
    `KNOWN_SLICE(4);
    `KNOWN_SLICE(5);
    `KNOWN_SLICE(6);
    `KNOWN_SLICE(7);

    `KNOWN(dut.u_tap_update.gather_valid_q);
    `KNOWN(dut.u_tap_update.load_seen_q);
    `KNOWN(dut.u_tap_update.flush_count_q);
    `KNOWN(dut.u_tap_update.taps);
    `KNOWN(dut.u_tap_update.load_take);
    `KNOWN(dut.u_tap_update.update_take);

    `KNOWN(dut.u_phase_loop.gather_words_q);
    `KNOWN(dut.u_phase_loop.word_sum_q);
    `KNOWN(dut.u_phase_loop.word_sum_prev_q);
    `KNOWN(dut.u_phase_loop.error_sum_q);
    `KNOWN(dut.u_phase_loop.error_sum_prev_q);
    `KNOWN(dut.u_phase_loop.phase_sum_q);
    `KNOWN(dut.u_phase_loop.phase_sum_prev_q);
    `KNOWN(dut.u_phase_loop.detect_words_q);
    `KNOWN(dut.u_phase_loop.detect_errors_q);
    `KNOWN(dut.u_phase_loop.detect_phase_q);
    `KNOWN(dut.u_phase_loop.theta_q);
    `KNOWN(dut.u_phase_loop.integral_q);
    `KNOWN(dut.u_phase_loop.hold_count_q);
    `KNOWN(dut.u_phase_loop.phasor_q);

    `KNOWN(dut.u_lock_detect.word_count_q);
    `KNOWN(dut.u_lock_detect.error_count_q);
    `KNOWN(dut.u_lock_detect.locked_q);
    `KNOWN(dut.u_lock_detect.window_done);
    `KNOWN(dut.u_lock_detect.window_pass);

    `KNOWN(dut.u_config.state_q);
    `KNOWN(dut.u_config.header_q);
    `KNOWN(dut.u_config.word_count_q);
    `KNOWN(dut.u_config.reg_address_q);
    `KNOWN(dut.u_config.in_ready_q);
    `KNOWN(dut.u_config.out_valid_q);
    `KNOWN(dut.u_config.out_data_q);
    `KNOWN(dut.u_config.hist_req_q);
    `KNOWN(dut.u_config.hist_index_q);
    `KNOWN(dut.u_config.resume_q);
    `KNOWN(dut.u_config.load_req_q);
    `KNOWN(dut.u_config.phase_load_q);
    `KNOWN(dut.u_config.div2_hold_q);
    `KNOWN(dut.u_config.div2_pending_q);
    `KNOWN(dut.u_config.div2_rst_n_q);
    `KNOWN(dut.u_config.adapt_en_q);
    `KNOWN(dut.u_config.phase_en_q);
    `KNOWN(dut.u_config.interval_q);
    `KNOWN(dut.u_config.grad_rule_q);
    `KNOWN(dut.u_config.step_q);
    `KNOWN(dut.u_config.lock_window_q);
    `KNOWN(dut.u_config.snap_interval_q);
    `KNOWN(dut.u_config.state_next);
    `KNOWN(dut.u_config.status);
    `KNOWN(dut.u_config.in_accept);
    `KNOWN(dut.u_config.out_accept);
    `KNOWN(dut.u_config.div2_clear);
    `KNOWN(dut.u_config.restore_busy);

    `KNOWN(dut.u_tap_history.cycle_count_q);
    `KNOWN(dut.u_tap_history.pending_q);
    `KNOWN(dut.u_tap_history.locked_q);
    `KNOWN(dut.u_tap_history.frozen_q);
    `KNOWN(dut.u_tap_history.pointer_q);
    `KNOWN(dut.u_tap_history.due);
    `KNOWN(dut.u_tap_history.snapshot_write);
    `KNOWN(dut.u_tap_history.ram_ce);
    `KNOWN(dut.u_tap_history.u_ram_gate.u_icg.enable_latch);

    for (int i = 0; i < 16; i++) begin
      if ($isunknown(dut.u_tap_update.coef_q[i])) fail($sformatf("dut.u_tap_update.coef_q[%0d] is X or Z", i));
      if ($isunknown(dut.u_config.tap_q[i])) fail($sformatf("dut.u_config.tap_q[%0d] is X or Z", i));
    end
  endtask

  // reset values of the register map
  function automatic logic [31:0] reset_value(int address);
    case (address)
      'h01: return 32'd8;
      'h02: return 32'd64;
      'h03: return 32'd32;
      'h04: return 32'h0A04;
      'h05: return 32'd64;
      'h06: return 32'd256;
      'h07: return 32'd8;
      'h10: return 32'h10000;
      'h1C: return 32'h10000;
      default: return 32'd0;
    endcase
  endfunction

  // first access: a read of the whole map
  task automatic read_register_map();
    logic [31:0] header;
    logic [31:0] words [REG_COUNT + 1];
    int received;
    int waited;

    header = {4'd2, 4'd0, 8'(REG_COUNT), 16'd0};
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_in_data = header;
    cfg_in_valid = 1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < READY_TIMEOUT);
    #(CFG_DRIVE_NS);
    cfg_in_valid = 0;
    cfg_in_data = '0;
    if (waited >= READY_TIMEOUT) begin
      fail("register read header not taken");
      return;
    end

    cfg_out_ready = 1;
    received = 0;
    waited = 0;
    while (received < REG_COUNT + 1 && waited < RESPONSE_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_out_valid === 1'b1) begin
        words[received] = cfg_out_data;
        received++;
      end
    end
    #(CFG_DRIVE_NS);
    cfg_out_ready = 0;
    if (received < REG_COUNT + 1) begin
      fail($sformatf("%0d of %0d response words arrived", received, REG_COUNT + 1));
      return;
    end

    $display("register read answered with %0d words", received);
    if (words[0] !== {4'd2, 4'd0, 8'(REG_COUNT), 16'd0}) fail($sformatf("response header %h", words[0]));
    for (int address = 0; address < REG_COUNT; address++) begin
      if ($isunknown(words[address + 1])) begin
        fail($sformatf("register 0x%02h reads %h", address, words[address + 1]));
      end else if (words[address + 1] !== reset_value(address)) begin
        fail($sformatf("register 0x%02h reads %h, reset value %h", address, words[address + 1], reset_value(address)));
      end
    end
  endtask

  // reset sequence
  // Lengths count clk_core periods from the common assertion. The defaults are the
  // minimum low times (4 for rst_core_n, 2 clk_div4 periods for the other two).
  real assert_ns = 3.3;
  int core_periods = 4;
  int div4_periods = 8;
  int div2_periods = 8;
  bit skip_core = 0;
  bit skip_div4 = 0;
  bit skip_div2 = 0;

  initial begin
    int waited;
    string core_note;
    string div4_note;
    string div2_note;

    void'($value$plusargs("assert_ns=%f", assert_ns));
    void'($value$plusargs("core_periods=%d", core_periods));
    void'($value$plusargs("div4_periods=%d", div4_periods));
    void'($value$plusargs("div2_periods=%d", div2_periods));
    skip_core = $test$plusargs("skip_core");
    skip_div4 = $test$plusargs("skip_div4");
    skip_div2 = $test$plusargs("skip_div2");
    core_note = skip_core ? " (skipped)" : "";
    div4_note = skip_div4 ? " (skipped)" : "";
    div2_note = skip_div2 ? " (skipped)" : "";
    $display("reset: asserted at %0.3f ns, rst_core_n %0d%s, rst_div4_n %0d%s, rst_div2_n %0d%s clk_core periods",
             assert_ns, core_periods, core_note, div4_periods, div4_note, div2_periods, div2_note);

    #(assert_ns);
    stage = "reset";
    if (!skip_core) rst_core_n = 0;
    if (!skip_div4) rst_div4_n = 0;
    if (!skip_div2) rst_div2_n = 0;

    // the handshakes fall at once, and the divided clocks stop within a clk_core period
    fork
      begin
        #(2.0 * PERIOD_NS);
        if (!released) in_reset_window = 1;
      end
      begin
        #(core_periods * PERIOD_NS);
        rst_core_n = 1;
      end
      begin
        #(div4_periods * PERIOD_NS);
        rst_div4_n = 1;
      end
      begin
        #(div2_periods * PERIOD_NS);
        rst_div2_n = 1;
      end
    join
    in_reset_window = 0;
    released = 1;
    stage = "after release";

    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < 4 * READY_TIMEOUT);
    if (cfg_in_ready !== 1'b1) begin
      fail("cfg_in_ready did not rise");
    end else begin
      $display("cfg_in_ready rose %0d clk_core cycles after the last release", waited);
      stage = "first access";
      check_internal();
      read_register_map();
    end

    repeat (TAIL_CYCLES) @(posedge clk_core);
    stage = "end";
    check_internal();
    if ($isunknown(dec_data)) begin
      $display("dec_data holds unknown bits at the end");
    end else begin
      $display("dec_data is known at the end");
    end

    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end else begin
      $display("RESET FAIL, %0d findings:", findings.size());
      foreach (findings[i]) $display("  %s", findings[i]);
      $fatal(1, "reset check failed");
    end
  end

endmodule
