module crx_gradient
  import crx_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_div2,
  input  logic                           core_rst_n,
  input  logic                           div2_rst_n,
  input  logic                           scan_en,
  input  logic [24*SLICE_INPUTS-1:0]     samples_q,
  input  logic [23:0]                    phasor_digits,
  input  logic                           dec_valid,
  input  logic [1:0]                     dec_index,
  input  logic [87:0]                    dec_error,
  input  logic                           adapt_en,
  input  logic                           adapt_q,
  input  logic                           interval_q,
  input  logic [1:0]                     rule_q,
  output logic [GRAD_BITS*NUM_COEFS-1:0] grad,
  output logic                           grad_valid
);

  localparam int WORD_BITS = 24 * SLICE_INPUTS;
  localparam int TAP_BITS = 24 * NUM_TAPS;
  localparam int ERR_BITS = 11;
  localparam int SYMBOL_BITS = 4 * ERR_BITS;
  localparam int ROT_BITS = ERR_BITS + 8 + 1;
  localparam int ROTATED_BITS = 10;
  localparam int ACC_BITS = 18;

  // slice input register at k+2 to the decision register at k+8
  localparam int SAMPLE_DELAY = 6;

  // derotation products at k+6 to the decision register at k+8
  localparam int PHASOR_DELAY = 3;

  logic [SAMPLE_DELAY-1:0][WORD_BITS-1:0] sample_line_q;
  logic [PHASOR_DELAY-1:0][23:0]          phasor_line_q;

  logic                     select;
  logic                     sel_valid_q;
  logic                     sel_last_q;
  logic [SYMBOL_BITS-1:0]   sel_error_q;
  logic [TAP_BITS-1:0]      sel_samples_q;
  logic [23:0]              sel_phasor_q;

  logic [1:0][1:0][ROT_BITS-1:0] rotated_sum;
  logic [1:0][1:0][ROT_BITS-1:0] rotated_carry;
  logic [1:0][1:0][ROT_BITS-1:0] rot_sum_q;
  logic [1:0][1:0][ROT_BITS-1:0] rot_carry_q;
  logic                          rot_valid_q;
  logic                          rot_last_q;
  logic [TAP_BITS-1:0]           rot_samples_q;

  logic [1:0][1:0][ROTATED_BITS-1:0] error_q;
  logic [1:0][1:0][ROTATED_BITS+1:0] error_triple_q;
  logic                              error_last_q;
  logic [NUM_TAPS-1:0][3:0][9:0]     error_digits_q;

  logic [NUM_COEFS-1:0][ACC_BITS-1:0]  product_sum;
  logic [NUM_COEFS-1:0][ACC_BITS-1:0]  product_carry;
  logic [NUM_COEFS-1:0][ACC_BITS-1:0]  product_sum_q;
  logic [NUM_COEFS-1:0][ACC_BITS-1:0]  product_carry_q;
  logic                                product_last_q;

  logic adapt_prev_q;
  logic first;
  logic last;
  logic acc_clk;

  logic [NUM_COEFS-1:0][ACC_BITS-1:0] acc_q;

  // radix-8 digit from bits 3k+2 down to 3k-1
  function automatic logic [4:0] radix8_digit(input logic [3:0] code);
    case (code)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: return {4'b0001, code[3]};
      4'b0011, 4'b0100, 4'b1011, 4'b1100: return {4'b0010, code[3]};
      4'b0101, 4'b0110, 4'b1001, 4'b1010: return {4'b0100, code[3]};
      4'b0111, 4'b1000: return {4'b1000, code[3]};
      default: return {4'b0000, code[3]};
    endcase
  endfunction

  // sample and phasor alignment
  always_ff @(posedge clk_core) begin
    sample_line_q[0] <= samples_q;
    for (int d = 1; d < SAMPLE_DELAY; d++) begin
      sample_line_q[d] <= sample_line_q[d-1];
    end
    phasor_line_q[0] <= phasor_digits;
    for (int d = 1; d < PHASOR_DELAY; d++) begin
      phasor_line_q[d] <= phasor_line_q[d-1];
    end
  end

  // selected symbol, held over the clk_div2 cycle
  assign select = dec_index[0] == rule_q[1];

  always_ff @(posedge clk_core) begin
    if (select) begin
      sel_last_q <= dec_index[1];
      sel_phasor_q <= phasor_line_q[PHASOR_DELAY-1];
      if (rule_q[0]) begin
        sel_error_q <= dec_error[SYMBOL_BITS +: SYMBOL_BITS];
        sel_samples_q <= sample_line_q[SAMPLE_DELAY-1][24 +: TAP_BITS];
      end else begin
        sel_error_q <= dec_error[0 +: SYMBOL_BITS];
        sel_samples_q <= sample_line_q[SAMPLE_DELAY-1][0 +: TAP_BITS];
      end
    end
  end

  // error rotation back into the equalizer frame
  for (genvar o = 0; o < 2; o++) begin : g_rotate
    crx_cmul #(
      .A_BITS(ERR_BITS),
      .B_BITS(8),
      .DIGIT_SHIFT(2),
      .CONJUGATE(1'b0),
      .OFFSET(64)
    ) u_cmul (
      .a_re(sel_error_q[2*ERR_BITS*o +: ERR_BITS]),
      .a_im(sel_error_q[2*ERR_BITS*o + ERR_BITS +: ERR_BITS]),
      .a3_re('0),
      .a3_im('0),
      .b_re_digits(sel_phasor_q[11:0]),
      .b_im_digits(sel_phasor_q[23:12]),
      .p_re_sum(rotated_sum[o][0]),
      .p_re_carry(rotated_carry[o][0]),
      .p_im_sum(rotated_sum[o][1]),
      .p_im_carry(rotated_carry[o][1])
    );
  end

  always_ff @(posedge clk_core) begin
    rot_sum_q <= rotated_sum;
    rot_carry_q <= rotated_carry;
    rot_last_q <= sel_last_q;
    rot_samples_q <= sel_samples_q;
  end

  // error register, rounded and saturated to 10 bits, with three times the error for the recoded multipliers
  for (genvar o = 0; o < 2; o++) begin : g_error
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [ROT_BITS-8:0]     sum_high;
      logic [ROT_BITS-8:0]     carry_high;
      logic                    carry_in;
      logic [ROT_BITS-8:0]     rounded;
      logic                    in_range;
      logic [ROTATED_BITS-1:0] limited;
      logic [ROTATED_BITS+1:0] triple;
      logic [ROTATED_BITS+1:0] triple_limited;

      // the rounding half was added into the carry-save rows, so only the carry out of the low bits is needed
      assign sum_high = rot_sum_q[o][p][ROT_BITS-1:7];
      assign carry_high = rot_carry_q[o][p][ROT_BITS-1:7];
      assign carry_in = 1'((8'(rot_sum_q[o][p][6:0]) + 8'(rot_carry_q[o][p][6:0])) >> 7);
      assign rounded = sum_high + carry_high + (ROT_BITS-7)'(carry_in);
      assign in_range = (&rounded[ROT_BITS-8:9]) | ~(|rounded[ROT_BITS-8:9]);
      assign limited = in_range ? rounded[9:0] : {rounded[ROT_BITS-8], {9{~rounded[ROT_BITS-8]}}};

      // formed from the carry-save halves beside the rounding rather than after it, to keep the stage short
      assign triple = 12'(sum_high) + {sum_high[10:0], 1'b0} + 12'(carry_high) + {carry_high[10:0], 1'b0} + {10'd0, {2{carry_in}}};
      assign triple_limited = in_range ? triple : (rounded[ROT_BITS-8] ? -12'sd1536 : 12'sd1533);

      // an invalid word gets a zero error, so its gradient products are zero and the accumulator adds them as they are
      always_ff @(posedge clk_core) begin
        error_q[o][p] <= rot_valid_q ? limited : '0;
        error_triple_q[o][p] <= rot_valid_q ? triple_limited : '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    error_last_q <= rot_last_q;
  end

  // radix-8 digits of the selected samples, decoded on the way into the error register
  for (genvar l = 0; l < NUM_TAPS; l++) begin : g_digit_symbol
    for (genvar c = 0; c < 4; c++) begin : g_digit_part
      logic [5:0] sample;

      assign sample = rot_samples_q[24*l + SAMPLE_BITS*c +: SAMPLE_BITS];

      always_ff @(posedge clk_core) begin
        error_digits_q[l][c][4:0] <= radix8_digit({sample[2:0], 1'b0});
        error_digits_q[l][c][9:5] <= radix8_digit(sample[5:2]);
      end
    end
  end

  // gradient products, error times conjugate sample for each coefficient, are kept in carry-save
  // form at the accumulator width and resolved by the accumulator add
  for (genvar f = 0; f < 4; f++) begin : g_filter
    for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
      localparam int COEF = 2 * NUM_TAPS * f + 2 * t;
      localparam int LOCAL = NUM_TAPS - 1 - t;
      localparam int PART = 2 * (f % 2);

      crx_cmul #(
        .A_BITS(ROTATED_BITS),
        .B_BITS(SAMPLE_BITS),
        .DIGIT_SHIFT(3),
        .CONJUGATE(1'b1),
        .SUM_BITS(ACC_BITS)
      ) u_cmul (
        .a_re(error_q[f/2][0]),
        .a_im(error_q[f/2][1]),
        .a3_re(error_triple_q[f/2][0]),
        .a3_im(error_triple_q[f/2][1]),
        .b_re_digits(error_digits_q[LOCAL][PART]),
        .b_im_digits(error_digits_q[LOCAL][PART+1]),
        .p_re_sum(product_sum[COEF]),
        .p_re_carry(product_carry[COEF]),
        .p_im_sum(product_sum[COEF+1]),
        .p_im_carry(product_carry[COEF+1])
      );
    end
  end

  always_ff @(posedge clk_core) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_last_q <= error_last_q;
  end

  // valid chain, which ends at the error register
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sel_valid_q <= 1'b0;
      rot_valid_q <= 1'b0;
    end else begin
      if (select) begin
        sel_valid_q <= dec_valid;
      end
      rot_valid_q <= sel_valid_q;
    end
  end

  // accumulation control, with no gradient valid once adaptation is off
  assign first = adapt_q & ~adapt_prev_q;
  assign last = ~interval_q | product_last_q;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      adapt_prev_q <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      adapt_prev_q <= adapt_q;
      grad_valid <= adapt_en & adapt_q & ~first & last;
    end
  end

  crx_clock_gate u_acc_gate (
    .clk(clk_div2),
    .enable(adapt_q),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  // accumulators, preset to half an output step so that the last add also rounds
  for (genvar i = 0; i < NUM_COEFS; i++) begin : g_acc
    logic signed [ACC_BITS-1:0] total;
    logic                       in_range;

    assign total = acc_q[i] + product_sum_q[i] + product_carry_q[i];
    assign in_range = total[ACC_BITS-1] == total[ACC_BITS-2];

    always_ff @(posedge acc_clk) begin
      if (first) begin
        acc_q[i] <= ACC_BITS'(16);
      end else if (last) begin
        acc_q[i] <= ACC_BITS'(16);
        if (in_range) begin
          grad[GRAD_BITS*i +: GRAD_BITS] <= total[ACC_BITS-2:5];
        end else begin
          grad[GRAD_BITS*i +: GRAD_BITS] <= {total[ACC_BITS-1], {(GRAD_BITS-1){~total[ACC_BITS-1]}}};
        end
      end else begin
        acc_q[i] <= total;
      end
    end
  end

endmodule
