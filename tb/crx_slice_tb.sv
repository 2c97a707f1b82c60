`timescale 1ns/1ps

module crx_slice_tb;

  import crx_pkg::*;

  localparam int MAX_EDGES = 6000;
  localparam int DEC_DEPTH = 6;
  localparam int STAT_FIRST = 9;
  localparam int GRAD_FIRST = 12;
  localparam int SETTLE_EDGES = 10;

  real period_ns = 0.9412;
  string test_name = "traffic";
  int errors = 0;
  int checks = 0;
  bit checking = 0;

  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic core_rst_n = 1'b0;
  logic div2_rst_n = 1'b0;
  logic div2_run = 1'b0;
  int edge_count = 0;

  logic                           in_valid = 1'b0;
  logic [24*SLICE_INPUTS-1:0]     in_samples = '0;
  logic [1:0]                     in_index = '0;
  logic [COEF_BITS*NUM_COEFS-1:0] taps = '0;
  logic [15:0]                    phasor = '0;
  logic                           adapt_en = 1'b0;
  logic                           interval = 1'b0;
  logic [1:0]                     grad_rule = '0;
  logic [8:0]                     ref_amp = 9'd64;
  logic [8:0]                     err_thresh = 9'd32;

  logic                           dec_valid;
  logic [7:0]                     dec_bits;
  logic [GRAD_BITS*NUM_COEFS-1:0] grad;
  logic                           grad_valid;
  logic [13:0]                    stat_phase;
  logic [2:0]                     stat_errors;
  logic [1:0]                     stat_words;
  logic [3:0]                     scan_out;

  crx_slice dut (
    .clk_core(clk_core),
    .clk_div2(clk_div2),
    .core_rst_n(core_rst_n),
    .div2_rst_n(div2_rst_n),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_samples(in_samples),
    .in_index(in_index),
    .dec_valid(dec_valid),
    .dec_bits(dec_bits),
    .taps(taps),
    .phasor(phasor),
    .adapt_en(adapt_en),
    .interval(interval),
    .grad_rule(grad_rule),
    .ref_amp(ref_amp),
    .err_thresh(err_thresh),
    .grad(grad),
    .grad_valid(grad_valid),
    .stat_phase(stat_phase),
    .stat_errors(stat_errors),
    .stat_words(stat_words)
  );

  // inputs as sampled at each clk_core edge
  logic [MAX_EDGES-1:0]                    seen_core_rst_n;
  logic [MAX_EDGES-1:0]                    seen_div2_rst_n;
  logic [MAX_EDGES-1:0]                    seen_div2_edge;
  logic [MAX_EDGES-1:0]                    seen_valid;
  logic [MAX_EDGES-1:0]                    seen_adapt;
  logic [MAX_EDGES-1:0]                    seen_settled;
  logic [MAX_EDGES-1:0][24*SLICE_INPUTS-1:0] seen_samples;
  logic [MAX_EDGES-1:0][1:0]               seen_index;
  logic [MAX_EDGES-1:0][COEF_BITS*NUM_COEFS-1:0] seen_taps;
  logic [MAX_EDGES-1:0][15:0]              seen_phasor;
  int last_change_edge = -100;

  // words in flight when an input changes are not checked
  function automatic void unsettle();
    last_change_edge = edge_count;
    for (int e = edge_count - 16; e <= edge_count + 1; e++) begin
      if (e >= 0 && e < MAX_EDGES) seen_settled[e] = 1'b0;
    end
  endfunction

  // clk_div2 rises with every even clk_core edge while it runs
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      if (div2_run && edge_count % 2 == 0) clk_div2 = 1'b1;
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      clk_div2 = 1'b0;
    end
  end

  initial begin
    #(20000.0 * period_ns);
    $display("watchdog expired at edge %0d", edge_count);
    $display("BENCH FAIL");
    $finish;
  end

  // reference arithmetic
  function automatic int sat(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int rnd(int value, int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int sample(logic [24*SLICE_INPUTS-1:0] word, int local_index, int component);
    return int'(signed'(word[24 * local_index + 6 * component +: 6]));
  endfunction

  // taps and phasor that the spec assigns to the word of slice edge e
  function automatic int coef(int e, int index);
    return int'(signed'(seen_taps[e][10 * index +: 10]));
  endfunction

  function automatic int cos_value(int e);
    return int'(signed'(seen_phasor[e][7:0]));
  endfunction

  function automatic int sin_value(int e);
    return int'(signed'(seen_phasor[e][15:8]));
  endfunction

  // derotated output y of symbol j, as [XI, XQ, YI, YQ]
  function automatic void derotated(int e, int j, output int y [4]);
    logic [24*SLICE_INPUTS-1:0] word = seen_samples[e];
    int n = j + NUM_TAPS - 1;
    for (int out_pol = 0; out_pol < 2; out_pol++) begin
      int sum_re = 0;
      int sum_im = 0;
      int zi, zq;
      for (int t = 0; t < NUM_TAPS; t++) begin
        for (int in_pol = 0; in_pol < 2; in_pol++) begin
          int i = 2 * NUM_TAPS * (2 * out_pol + in_pol) + 2 * t;
          int vr = sample(word, n - t, 2 * in_pol);
          int vi = sample(word, n - t, 2 * in_pol + 1);
          sum_re += coef(e, i) * vr - coef(e, i + 1) * vi;
          sum_im += coef(e, i) * vi + coef(e, i + 1) * vr;
        end
      end
      zi = sat(rnd(sum_re, 6), 10);
      zq = sat(rnd(sum_im, 6), 10);
      y[2 * out_pol] = sat(rnd(zi * cos_value(e) + zq * sin_value(e), 7), 10);
      y[2 * out_pol + 1] = sat(rnd(zq * cos_value(e) - zi * sin_value(e), 7), 10);
    end
  endfunction

  function automatic logic [7:0] decisions(int e);
    logic [7:0] bits;
    int y [4];
    for (int j = 0; j < 2; j++) begin
      derotated(e, j, y);
      for (int c = 0; c < 4; c++) bits[4 * j + c] = y[c] < 0;
    end
    return bits;
  endfunction

  function automatic int raw_error(int y);
    int amplitude = int'(ref_amp);
    return (y < 0) ? (-amplitude - y) : (amplitude - y);
  endfunction

  function automatic int abs_value(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    return value < 0 ? -1 : 1;
  endfunction

  function automatic int word_phase(int e);
    int total = 0;
    int y [4];
    for (int j = 0; j < 2; j++) begin
      derotated(e, j, y);
      for (int pol = 0; pol < 2; pol++) begin
        total += sign_of(y[2 * pol]) * y[2 * pol + 1] - sign_of(y[2 * pol + 1]) * y[2 * pol];
      end
    end
    return total;
  endfunction

  function automatic int word_errors(int e);
    int total = 0;
    int y [4];
    for (int j = 0; j < 2; j++) begin
      bit flagged = 0;
      derotated(e, j, y);
      for (int c = 0; c < 4; c++) begin
        if (abs_value(raw_error(y[c])) > int'(err_thresh)) flagged = 1;
      end
      total += flagged;
    end
    return total;
  endfunction

  // gradient products of symbol j, coefficient order
  function automatic void products(int e, int j, output int product [NUM_COEFS]);
    logic [24*SLICE_INPUTS-1:0] word = seen_samples[e];
    int y [4];
    int rotated [4];
    int n = j + NUM_TAPS - 1;
    derotated(e, j, y);
    for (int pol = 0; pol < 2; pol++) begin
      int ei = raw_error(y[2 * pol]);
      int eq = raw_error(y[2 * pol + 1]);
      rotated[2 * pol] = sat(rnd(ei * cos_value(e) - eq * sin_value(e), 7), 10);
      rotated[2 * pol + 1] = sat(rnd(eq * cos_value(e) + ei * sin_value(e), 7), 10);
    end
    for (int f = 0; f < 4; f++) begin
      for (int t = 0; t < NUM_TAPS; t++) begin
        int i = 2 * NUM_TAPS * f + 2 * t;
        int ai = rotated[2 * (f / 2)];
        int aq = rotated[2 * (f / 2) + 1];
        int vi = sample(word, n - t, 2 * (f % 2));
        int vq = sample(word, n - t, 2 * (f % 2) + 1);
        product[i] = ai * vi + aq * vq;
        product[i + 1] = aq * vi - ai * vq;
      end
    end
  endfunction

  task automatic miss(string what);
    errors++;
    if (errors <= 20) $display("miss at edge %0d: %s", edge_count, what);
  endtask

  // a core reset at edge m lies between word edge e and output edge n
  function automatic bit core_reset_between(int first, int last);
    for (int m = first; m <= last; m++) begin
      if (m >= 0 && !seen_core_rst_n[m]) return 1;
    end
    return 0;
  endfunction

  // accepted words: in_valid at an edge with core_rst_n high
  function automatic bit accepted(int e);
    if (e < 1) return 0;
    return seen_valid[e] && seen_core_rst_n[e];
  endfunction

  // decision outputs, every clk_core edge
  task automatic check_decisions(int n);
    int e = n - DEC_DEPTH;
    bit expect_valid;
    if (!seen_core_rst_n[n]) begin
      checks++;
      if (dec_valid !== 1'b0) miss("dec_valid is not 0 while core_rst_n is asserted");
      return;
    end
    if (e < 1) return;
    expect_valid = accepted(e) && !core_reset_between(e + 1, n);
    checks++;
    if (dec_valid !== expect_valid) miss($sformatf("dec_valid %b, expected %b for the word of edge %0d", dec_valid, expect_valid, e));
    if (seen_settled[e] && !core_reset_between(e, n)) begin
      logic [7:0] expected = decisions(e);
      checks++;
      if (dec_bits !== expected) miss($sformatf("dec_bits %b, expected %b (valid %b)", dec_bits, expected, seen_valid[e]));
    end
  endtask

  // statistics, every clk_div2 edge with the domain out of reset
  task automatic check_stats(int n);
    int phase = 0;
    int count = 0;
    int words = 0;
    if (!seen_div2_rst_n[n]) return;
    for (int e = n - STAT_FIRST; e <= n - STAT_FIRST + 1; e++) begin
      if (accepted(e) && !core_reset_between(e + 1, n)) begin
        if (!seen_settled[e]) return;
        words++;
        phase += word_phase(e);
        count += word_errors(e);
      end
    end
    checks++;
    if (stat_words !== 2'(words)) miss($sformatf("stat_words %0d, expected %0d", stat_words, words));
    if (stat_errors !== 3'(count)) miss($sformatf("stat_errors %0d, expected %0d", stat_errors, count));
    if (stat_phase !== 14'(phase)) miss($sformatf("stat_phase %0d, expected %0d", $signed(stat_phase), phase));
  endtask

  // gradient reference, stepped at every clk_div2 edge
  int acc [NUM_COEFS];
  bit adapt_q = 0;
  bit gate_open = 0;
  bit grad_known = 0;
  logic [GRAD_BITS*NUM_COEFS-1:0] grad_before = '0;
  bit grad_seen = 0;

  task automatic check_gradient(int n);
    int product [NUM_COEFS];
    int word_edge = -1;
    bit first;
    bit last;
    bit expect_valid;
    bit usable = 1;

    if (!seen_div2_rst_n[n]) begin
      checks++;
      if (grad_valid !== 1'b0) miss("grad_valid is not 0 while div2_rst_n is asserted");
      adapt_q = 0;
      gate_open = 0;
      grad_known = 0;
      grad_seen = 0;
      return;
    end

    for (int e = n - GRAD_FIRST; e <= n - GRAD_FIRST + 1; e++) begin
      if (e >= 1 && seen_index[e][0] == grad_rule[1]) word_edge = e;
    end
    foreach (product[i]) product[i] = 0;
    if (word_edge < 1 || core_reset_between(word_edge, n) || !seen_settled[word_edge]) usable = 0;
    if (usable && accepted(word_edge)) products(word_edge, grad_rule[0], product);

    // the enable is registered, and the gate opens one clk_div2 edge later
    first = adapt_q && !gate_open;
    last = !interval || (word_edge >= 1 && seen_index[word_edge][1]);
    expect_valid = seen_adapt[n] && adapt_q && gate_open && last;

    // the output is behind the gate, and changes only where an interval ends
    if (grad_seen && grad !== grad_before && !(adapt_q && gate_open && last)) miss("grad changed outside the end of an interval");
    grad_before = grad;
    grad_seen = 1;
    checks++;

    if (!seen_adapt[n]) begin
      checks++;
      if (grad_valid !== 1'b0) miss("grad_valid is not 0 while adapt_en is 0");
    end else if (adapt_q && !first) begin
      checks++;
      if (grad_valid !== expect_valid) miss($sformatf("grad_valid %b, expected %b", grad_valid, expect_valid));
    end else begin
      checks++;
      if (grad_valid !== 1'b0) miss("grad_valid is 1 at the first edge after adaptation starts");
    end

    if (first) begin
      foreach (acc[i]) acc[i] = 0;
      grad_known = usable;
    end else if (adapt_q) begin
      if (!usable) grad_known = 0;
      foreach (acc[i]) acc[i] += product[i];
      if (last) begin
        if (grad_known && grad_valid === 1'b1) begin
          for (int i = 0; i < NUM_COEFS; i++) begin
            int expected = sat(rnd(acc[i], 5), 12);
            checks++;
            if (grad[12 * i +: 12] !== 12'(expected)) miss($sformatf("grad[%0d] %0d, expected %0d", i, $signed(grad[12 * i +: 12]), expected));
          end
        end
        foreach (acc[i]) acc[i] = 0;
        grad_known = 1;
      end
    end
    gate_open = adapt_q;
    adapt_q = seen_adapt[n];
  endtask

  // checks after every clk_core edge
  always @(negedge clk_core) begin
    int n = edge_count;
    if (checking && n >= 1 && n < MAX_EDGES) begin
      check_decisions(n);
      if (seen_div2_edge[n]) begin
        check_stats(n);
        check_gradient(n);
      end
    end
  end

  task automatic random_word();
    in_samples = {$urandom, $urandom, $urandom};
  endtask

  task automatic random_taps();
    for (int i = 0; i < NUM_COEFS; i++) taps[10 * i +: 10] = 10'($urandom_range(0, 160) - 80);
    taps[0 +: 10] = 10'(200 + $urandom_range(0, 100));
    taps[10 * 6 * NUM_TAPS +: 10] = 10'(200 + $urandom_range(0, 100));
  endtask

  task automatic random_phasor();
    real angle = 6.283185307 * $urandom_range(0, 255) / 256.0;
    phasor[7:0] = 8'($rtoi($floor(127.0 * $cos(angle) + 0.5)));
    phasor[15:8] = 8'($rtoi($floor(127.0 * $sin(angle) + 0.5)));
  endtask

  // one clk_core cycle of stimulus, driven after the falling edge
  task automatic step(int valid_percent);
    @(negedge clk_core);
    #(period_ns / 8.0);
    random_word();
    in_valid = $urandom_range(0, 99) < valid_percent;
    in_index = 2'(edge_count + 1 - 2);
  endtask

  // inputs as the slice samples them
  always @(posedge clk_core) begin
    int n = edge_count;
    if (n < MAX_EDGES) begin
      seen_core_rst_n[n] = core_rst_n;
      seen_div2_rst_n[n] = div2_rst_n;
      seen_div2_edge[n] = clk_div2;
      seen_valid[n] = in_valid;
      seen_adapt[n] = adapt_en && div2_rst_n;
      seen_samples[n] = in_samples;
      seen_index[n] = in_index;
      seen_settled[n] = n - last_change_edge > SETTLE_EDGES;
    end
  end

  // the multiply of the word of edge e uses the taps of the last clk_div2 edge before e,
  // and its derotation the phasor of the last clk_div2 edge up to e+2
  logic [COEF_BITS*NUM_COEFS-1:0] taps_div2 = '0;
  logic [15:0] phasor_div2 = '0;
  logic [MAX_EDGES-1:0][COEF_BITS*NUM_COEFS-1:0] taps_at;

  always @(posedge clk_core) begin
    int n = edge_count;
    if (clk_div2) begin
      taps_div2 = taps;
      phasor_div2 = phasor;
    end
    if (n < MAX_EDGES) begin
      taps_at[n] = taps_div2;
      if (n >= 1) seen_taps[n] = taps_at[n - 1];
      if (n >= 2) seen_phasor[n - 2] = phasor_div2;
    end
  end

  // taps and phasor change at random cycles, and are taken at clk_div2 edges
  int change_percent = 0;

  task automatic run(int cycles, int valid_percent);
    repeat (cycles) begin
      step(valid_percent);
      if ($urandom_range(0, 99) < change_percent) random_taps();
      if ($urandom_range(0, 99) < change_percent) random_phasor();
    end
  endtask

  // core reset as the top gives it: clk_div2 stops, then its domain reset follows the restart
  task automatic core_reset(int length);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    div2_run = 1'b0;
    div2_rst_n = 1'b0;
    run(length, 100);
    core_rst_n = 1'b1;
    while (edge_count % 4 != 3) step(70);
    div2_run = 1'b1;
    run(12, 70);
    div2_rst_n = 1'b1;
  endtask

  task automatic div2_reset(int length);
    while (edge_count % 2 != 1) step(70);
    div2_rst_n = 1'b0;
    run(length, 70);
    while (edge_count % 4 != 3) step(70);
    div2_rst_n = 1'b1;
  endtask

  task automatic set_adaptation(bit enable, bit interval_two, logic [1:0] rule);
    adapt_en = enable;
    interval = interval_two;
    grad_rule = rule;
    unsettle();
  endtask

  initial begin
    seen_core_rst_n = '1;
    seen_div2_rst_n = '1;
    seen_div2_edge = '0;
    seen_valid = '0;
    seen_adapt = '0;
    seen_settled = '0;
    void'($value$plusargs("test=%s", test_name));

    // random start state, then the power-up reset
    random_taps();
    random_phasor();
    div2_run = 1'b1;
    core_rst_n = 1'b1;
    div2_rst_n = 1'b1;
    run(8, 50);
    core_reset(4);
    checking = 1;
    run(20, 80);

    case (test_name)
      "traffic": begin
        for (int round = 0; round < 8; round++) begin
          random_taps();
          random_phasor();
          ref_amp = 9'($urandom_range(20, 200));
          err_thresh = 9'($urandom_range(0, 120));
          change_percent = 10 * round;
          unsettle();
          set_adaptation(1'b1, round[0], 2'(round >> 1));
          run(120, 60 + 5 * round);
          set_adaptation(1'b0, round[0], 2'(round >> 1));
          run(20, 60);
        end
      end
      "valid_low": begin
        change_percent = 20;
        for (int round = 0; round < 4; round++) begin
          set_adaptation(1'b1, round[0], 2'(round + 1));
          run(60, 0);
          run(60, 100);
          run(60, 15);
          set_adaptation(1'b0, round[0], 2'(round + 1));
          run(30, 0);
        end
      end
      "reset_outputs": begin
        change_percent = 10;
        set_adaptation(1'b1, 1'b0, 2'b01);
        run(40, 90);
        for (int round = 0; round < 4; round++) begin
          core_reset(4 + round);
          run(40, 90);
          div2_reset(8 + 2 * round);
          run(40, 90);
          set_adaptation(1'b1, round[0], 2'(round));
          run(30, 90);
        end
      end
      default: begin
        $display("unknown test %s", test_name);
        errors++;
      end
    endcase

    run(20, 0);
    $display("%0d checks, %0d misses", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
