module crx_decide (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        core_rst_n,
  input  logic        div2_rst_n,
  input  logic [79:0] y,
  input  logic        y_valid,
  input  logic [1:0]  y_index,
  input  logic [8:0]  ref_amp_q,
  input  logic [8:0]  err_thresh_q,
  output logic        dec_valid,
  output logic [7:0]  dec_bits,
  output logic [1:0]  dec_index,
  output logic [87:0] dec_error,
  output logic [13:0] stat_phase,
  output logic [2:0]  stat_errors,
  output logic [1:0]  stat_words
);

  logic [3:0][10:0] pd_term;
  logic [3:0][10:0] pd_q;
  logic [7:0]       over;
  logic [1:0]       flagged;
  logic [1:0]       error_count_q;
  logic [12:0]      pd_word;

  logic signed [12:0] word_pd_q;
  logic        [1:0]  word_errors_q;
  logic               word_valid_q;
  logic signed [12:0] prev_pd_q;
  logic        [1:0]  prev_errors_q;
  logic               prev_valid_q;

  // raw error against the decided symbol, and its test against the threshold
  for (genvar c = 0; c < 8; c++) begin : g_error
    logic signed [10:0] value;
    logic signed [10:0] target;
    logic signed [10:0] error;
    logic               negative;
    logic        [12:0] amplitude;
    logic signed [12:0] above;
    logic signed [12:0] below;

    assign value = 11'(signed'(y[10*c +: 10]));
    assign target = y[10*c + 9] ? -11'(ref_amp_q) : 11'(ref_amp_q);
    assign error = target - value;

    // each side of the threshold test is one sum taken from y, so it does not wait for e
    assign negative = y[10*c + 9];
    assign amplitude = 13'(ref_amp_q) ^ {13{negative}};
    assign above = amplitude - 13'(value) - 13'(err_thresh_q) - 13'(!negative);
    assign below = 13'(value) - amplitude - 13'(err_thresh_q) - 13'(negative) - 13'd1;
    assign over[c] = (above >= 0) | (below >= 0);

    always_ff @(posedge clk_core) begin
      dec_error[11*c +: 11] <= error;
    end
  end

  assign flagged[0] = |over[3:0];
  assign flagged[1] = |over[7:4];

  // phase detector, per polarization of each symbol
  for (genvar s = 0; s < 4; s++) begin : g_detector
    logic signed [10:0] in_phase;
    logic signed [10:0] quadrature;
    logic        [10:0] quadrature_term;
    logic        [10:0] in_phase_term;

    assign in_phase = 11'(signed'(y[20*s +: 10]));
    assign quadrature = 11'(signed'(y[20*s + 10 +: 10]));

    // each sign is applied as an inversion plus a carry, so that both terms share one adder
    assign quadrature_term = quadrature ^ {11{in_phase[10]}};
    assign in_phase_term = in_phase ^ {11{~quadrature[10]}};

    assign pd_term[s] = quadrature_term + in_phase_term + {10'd0, in_phase[10]} + {10'd0, ~quadrature[10]};
  end

  // decision register
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 8; c++) begin
      dec_bits[c] <= y[10*c + 9];
    end
    dec_index <= y_index;
    pd_q <= pd_term;
    error_count_q <= 2'(flagged[0]) + 2'(flagged[1]);
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= y_valid;
    end
  end

  // per-word statistics and the word before
  assign pd_word = (13'(signed'(pd_q[0])) + 13'(signed'(pd_q[1]))) + (13'(signed'(pd_q[2])) + 13'(signed'(pd_q[3])));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      word_pd_q <= '0;
      word_errors_q <= '0;
      word_valid_q <= 1'b0;
      prev_pd_q <= '0;
      prev_errors_q <= '0;
      prev_valid_q <= 1'b0;
    end else begin
      word_pd_q <= dec_valid ? pd_word : '0;
      word_errors_q <= dec_valid ? error_count_q : '0;
      word_valid_q <= dec_valid;
      prev_pd_q <= word_pd_q;
      prev_errors_q <= word_errors_q;
      prev_valid_q <= word_valid_q;
    end
  end

  // sums over the clk_div2 cycle
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      stat_phase <= '0;
      stat_errors <= '0;
      stat_words <= '0;
    end else begin
      stat_phase <= 14'(word_pd_q) + 14'(prev_pd_q);
      stat_errors <= 3'(word_errors_q) + 3'(prev_errors_q);
      stat_words <= 2'(word_valid_q) + 2'(prev_valid_q);
    end
  end

endmodule
