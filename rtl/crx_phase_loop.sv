module crx_phase_loop
  import crx_pkg::*;
(
  input  logic                        clk_div2,
  input  logic                        clk_div4,
  input  logic                        div2_rst_n,
  input  logic                        div4_rst_n,
  input  logic [NUM_SLICES-1:0][13:0] stat_phase,
  input  logic [NUM_SLICES-1:0][2:0]  stat_errors,
  input  logic [1:0]                  stat_words,
  input  logic                        phase_en,
  input  logic [3:0]                  kp,
  input  logic [3:0]                  ki,
  input  logic                        phase_load,
  input  logic [PHASE_BITS-1:0]       phase_value,
  output logic [6:0]                  detect_errors,
  output logic [2:0]                  detect_words,
  output logic [PHASE_BITS-1:0]       phase,
  output logic [15:0]                 phasor
);

  localparam int HOLD_BITS = $clog2(PHASE_FLUSH_EDGES + 1);
  localparam logic signed [19:0] INTEGRAL_MAX = {1'b0, {19{1'b1}}};
  localparam logic signed [19:0] INTEGRAL_MIN = {1'b1, {19{1'b0}}};

  // round(127 * sin(2*pi*b/256)), from b = 64 down to b = 0
  localparam logic [65*7-1:0] QUARTER_SINE = {
    7'd127, 7'd127, 7'd127, 7'd127, 7'd126, 7'd126, 7'd126, 7'd125,
    7'd125, 7'd124, 7'd123, 7'd122, 7'd122, 7'd121, 7'd120, 7'd118,
    7'd117, 7'd116, 7'd115, 7'd113, 7'd112, 7'd111, 7'd109, 7'd107,
    7'd106, 7'd104, 7'd102, 7'd100, 7'd98, 7'd96, 7'd94, 7'd92,
    7'd90, 7'd88, 7'd85, 7'd83, 7'd81, 7'd78, 7'd76, 7'd73,
    7'd71, 7'd68, 7'd65, 7'd63, 7'd60, 7'd57, 7'd54, 7'd51,
    7'd49, 7'd46, 7'd43, 7'd40, 7'd37, 7'd34, 7'd31, 7'd28,
    7'd25, 7'd22, 7'd19, 7'd16, 7'd12, 7'd9, 7'd6, 7'd3,
    7'd0
  };

  function automatic logic [7:0] table_sine(input logic [7:0] angle);
    logic [6:0] index;
    logic [7:0] magnitude;
    index = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
    magnitude = {1'b0, QUARTER_SINE[7*index +: 7]};
    return angle[7] ? -magnitude : magnitude;
  endfunction

  logic signed [13:0]    gather_phase_q [NUM_SLICES];
  logic [2:0]            gather_errors_q [NUM_SLICES];
  logic [1:0]            gather_words_q;
  logic signed [16:0]    phase_sum_q;
  logic [5:0]            error_sum_q;
  logic [1:0]            word_sum_q;
  logic signed [16:0]    phase_sum_prev_q;
  logic [5:0]            error_sum_prev_q;
  logic [1:0]            word_sum_prev_q;
  logic signed [16:0]    phase_total;
  logic [5:0]            error_total;
  logic signed [17:0]    detect_phase_q;
  logic [6:0]            detect_errors_q;
  logic [2:0]            detect_words_q;
  logic [PHASE_BITS-1:0] theta_q;
  logic signed [19:0]    integral_q;
  logic [HOLD_BITS-1:0]  hold_count_q;
  logic [PHASE_BITS-1:0] theta_next;
  logic signed [20:0]    integral_wide;
  logic signed [19:0]    integral_next;
  logic [15:0]           phasor_q;

  // gather registers
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        gather_phase_q[slice] <= '0;
        gather_errors_q[slice] <= '0;
      end
      gather_words_q <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        gather_phase_q[slice] <= stat_phase[slice];
        gather_errors_q[slice] <= stat_errors[slice];
      end
      gather_words_q <= stat_words;
    end
  end

  // eight-slice sums
  always_comb begin
    phase_total = '0;
    error_total = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      phase_total = phase_total + 17'(gather_phase_q[slice]);
      error_total = error_total + 6'(gather_errors_q[slice]);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      phase_sum_q <= '0;
      error_sum_q <= '0;
      word_sum_q <= '0;
      phase_sum_prev_q <= '0;
      error_sum_prev_q <= '0;
      word_sum_prev_q <= '0;
    end else begin
      phase_sum_q <= phase_total;
      error_sum_q <= error_total;
      word_sum_q <= gather_words_q;
      phase_sum_prev_q <= phase_sum_q;
      error_sum_prev_q <= error_sum_q;
      word_sum_prev_q <= word_sum_q;
    end
  end

  // detector registers
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      detect_phase_q <= '0;
      detect_errors_q <= '0;
      detect_words_q <= '0;
    end else begin
      detect_phase_q <= 18'(phase_sum_q) + 18'(phase_sum_prev_q);
      detect_errors_q <= 7'(error_sum_q) + 7'(error_sum_prev_q);
      detect_words_q <= 3'(word_sum_q) + 3'(word_sum_prev_q);
    end
  end

  assign detect_errors = detect_errors_q;
  assign detect_words = detect_words_q;

  // loop filter
  assign theta_next = theta_q
                    + PHASE_BITS'(detect_phase_q >>> kp)
                    + PHASE_BITS'(integral_q >>> 4);
  assign integral_wide = 21'(integral_q) + 21'(detect_phase_q >>> ki);

  always_comb begin
    if (integral_wide[20] != integral_wide[19]) begin
      integral_next = integral_wide[20] ? INTEGRAL_MIN : INTEGRAL_MAX;
    end else begin
      integral_next = integral_wide[19:0];
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      theta_q <= '0;
      integral_q <= '0;
      hold_count_q <= '0;
    end else if (phase_load) begin
      theta_q <= phase_value;
      integral_q <= '0;
      hold_count_q <= HOLD_BITS'(PHASE_FLUSH_EDGES);
    end else if (hold_count_q != '0) begin
      hold_count_q <= hold_count_q - HOLD_BITS'(1);
    end else if (phase_en) begin
      theta_q <= theta_next;
      integral_q <= integral_next;
    end
  end

  assign phase = theta_q;

  // phasor register
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      phasor_q <= {8'd0, 8'd127};
    end else begin
      phasor_q <= {table_sine(theta_q[15:8]), table_sine(theta_q[15:8] + 8'd64)};
    end
  end

  assign phasor = phasor_q;

endmodule
