module crx_gradient
  import crx_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_div2,
  input  logic                           core_rst_n,
  input  logic                           div2_rst_n,
  input  logic                           scan_en,
  input  logic [24*SLICE_INPUTS-1:0]     samples_q,
  input  logic [15:0]                    phasor_use,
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
  localparam int PROD_BITS = ROTATED_BITS + SAMPLE_BITS + 1;
  localparam int ACC_BITS = 18;

  // slice input register at k+2 to the decision register at k+8
  localparam int SAMPLE_DELAY = 6;

  // derotation products at k+6 to the decision register at k+8
  localparam int PHASOR_DELAY = 3;

  logic [SAMPLE_DELAY-1:0][WORD_BITS-1:0] sample_line_q;
  logic [PHASOR_DELAY-1:0][15:0]          phasor_line_q;

  logic                     select;
  logic                     sel_valid_q;
  logic                     sel_last_q;
  logic [SYMBOL_BITS-1:0]   sel_error_q;
  logic [TAP_BITS-1:0]      sel_samples_q;
  logic [15:0]              sel_phasor_q;

  logic [1:0][1:0][ROT_BITS-1:0] rotated;
  logic [1:0][1:0][ROT_BITS-1:0] rot_product_q;
  logic                          rot_valid_q;
  logic                          rot_last_q;
  logic [TAP_BITS-1:0]           rot_samples_q;

  logic [1:0][1:0][ROTATED_BITS-1:0] error_q;
  logic [1:0][1:0][ROTATED_BITS+1:0] error_triple_q;
  logic                              error_last_q;
  logic [TAP_BITS-1:0]               error_samples_q;

  logic [NUM_COEFS-1:0][PROD_BITS-1:0] product;
  logic [NUM_COEFS-1:0][PROD_BITS-1:0] product_q;
  logic                                product_last_q;

  logic adapt_prev_q;
  logic first;
  logic last;
  logic acc_clk;

  logic [NUM_COEFS-1:0][ACC_BITS-1:0] acc_q;

  // sample and phasor alignment
  always_ff @(posedge clk_core) begin
    sample_line_q[0] <= samples_q;
    for (int d = 1; d < SAMPLE_DELAY; d++) begin
      sample_line_q[d] <= sample_line_q[d-1];
    end
    phasor_line_q[0] <= phasor_use;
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
      .CONJUGATE(1'b0)
    ) u_cmul (
      .a_re(sel_error_q[2*ERR_BITS*o +: ERR_BITS]),
      .a_im(sel_error_q[2*ERR_BITS*o + ERR_BITS +: ERR_BITS]),
      .a3_re('0),
      .a3_im('0),
      .b_re(sel_phasor_q[7:0]),
      .b_im(sel_phasor_q[15:8]),
      .p_re(rotated[o][0]),
      .p_im(rotated[o][1])
    );
  end

  always_ff @(posedge clk_core) begin
    rot_product_q <= rotated;
    rot_last_q <= sel_last_q;
    rot_samples_q <= sel_samples_q;
  end

  // error register, rounded and saturated to 10 bits, with three times the error for the recoded multipliers
  for (genvar o = 0; o < 2; o++) begin : g_error
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [ROT_BITS-7:0]     kept;
      logic [ROT_BITS-8:0]     rounded;
      logic                    in_range;
      logic [ROTATED_BITS-1:0] limited;
      logic [ROTATED_BITS+1:0] triple;
      logic [ROTATED_BITS+1:0] triple_limited;

      // the product from the rounding bit up
      assign kept = rot_product_q[o][p][ROT_BITS-1:6];
      assign rounded = kept[ROT_BITS-7:1] + (ROT_BITS-7)'(kept[0]);
      assign in_range = (&rounded[ROT_BITS-8:9]) | ~(|rounded[ROT_BITS-8:9]);
      assign limited = in_range ? rounded[9:0] : {rounded[ROT_BITS-8], {9{~rounded[ROT_BITS-8]}}};

      // formed from the product beside the rounding rather than after it, to keep the stage short
      assign triple = kept[12:1] + {kept[11:1], 1'b0} + {10'd0, {2{kept[0]}}};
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
    error_samples_q <= rot_samples_q;
  end

  // gradient products, error times conjugate sample for each coefficient
  for (genvar f = 0; f < 4; f++) begin : g_filter
    for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
      localparam int COEF = 2 * NUM_TAPS * f + 2 * t;
      localparam int LOCAL = NUM_TAPS - 1 - t;
      localparam int PART = 2 * (f % 2);

      crx_cmul #(
        .A_BITS(ROTATED_BITS),
        .B_BITS(SAMPLE_BITS),
        .CONJUGATE(1'b1),
        .RECODE(1'b1)
      ) u_cmul (
        .a_re(error_q[f/2][0]),
        .a_im(error_q[f/2][1]),
        .a3_re(error_triple_q[f/2][0]),
        .a3_im(error_triple_q[f/2][1]),
        .b_re(error_samples_q[24*LOCAL + SAMPLE_BITS*PART +: SAMPLE_BITS]),
        .b_im(error_samples_q[24*LOCAL + SAMPLE_BITS*(PART+1) +: SAMPLE_BITS]),
        .p_re(product[COEF]),
        .p_im(product[COEF+1])
      );
    end
  end

  always_ff @(posedge clk_core) begin
    product_q <= product;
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

    assign total = signed'(acc_q[i]) + ACC_BITS'(signed'(product_q[i]));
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
