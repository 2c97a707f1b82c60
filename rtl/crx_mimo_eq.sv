module crx_mimo_eq
  import crx_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           core_rst_n,
  input  logic                           in_valid,
  input  logic [24*SLICE_INPUTS-1:0]     in_samples,
  input  logic [1:0]                     in_index,
  input  logic [COEF_BITS*NUM_COEFS-1:0] taps_use,
  input  logic [(COEF_BITS+2)*NUM_COEFS-1:0] taps_triple,
  output logic [24*SLICE_INPUTS-1:0]     samples_q,
  output logic [79:0]                    z,
  output logic                           z_valid,
  output logic [1:0]                     z_index
);

  localparam int PROD_BITS = COEF_BITS + SAMPLE_BITS + 1;
  localparam int TERMS = 2 * NUM_TAPS;

  // exact for the eight terms of four taps
  localparam int SUM_BITS = PROD_BITS + 3;

  logic       valid_q;
  logic [1:0] index_q;

  logic [SLICE_INPUTS-1:0][3:0][9:0] digits_q;

  logic [1:0][3:0][NUM_TAPS-1:0][1:0][SUM_BITS-1:0] product_sum;
  logic [1:0][3:0][NUM_TAPS-1:0][1:0][SUM_BITS-1:0] product_carry;
  logic [1:0][3:0][NUM_TAPS-1:0][1:0][SUM_BITS-1:0] product_sum_q;
  logic [1:0][3:0][NUM_TAPS-1:0][1:0][SUM_BITS-1:0] product_carry_q;
  logic                                              product_valid_q;
  logic [1:0]                                        product_index_q;

  logic [1:0][1:0][1:0][SUM_BITS-1:0] sum_q;
  logic                               sum_valid_q;
  logic [1:0]                         sum_index_q;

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

  // slice input register
  always_ff @(posedge clk_core) begin
    samples_q <= in_samples;
    index_q <= in_index;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // the samples are recoded ahead of the slice input register, so the product stage only
  // selects multiples of the taps
  for (genvar l = 0; l < SLICE_INPUTS; l++) begin : g_digit_symbol
    for (genvar c = 0; c < 4; c++) begin : g_digit_part
      logic [5:0] sample;

      assign sample = in_samples[24*l + SAMPLE_BITS*c +: SAMPLE_BITS];

      always_ff @(posedge clk_core) begin
        digits_q[l][c][4:0] <= radix8_digit({sample[2:0], 1'b0});
        digits_q[l][c][9:5] <= radix8_digit(sample[5:2]);
      end
    end
  end

  // products: output symbol j, filter f (hxx, hxy, hyx, hyy), tap t
  for (genvar j = 0; j < 2; j++) begin : g_symbol
    for (genvar f = 0; f < 4; f++) begin : g_filter
      for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
        localparam int COEF = 2 * NUM_TAPS * f + 2 * t;
        localparam int LOCAL = j + NUM_TAPS - 1 - t;
        localparam int PART = 2 * (f % 2);

        crx_cmul #(
          .A_BITS(COEF_BITS),
          .B_BITS(SAMPLE_BITS),
          .DIGIT_SHIFT(3),
          .CONJUGATE(1'b0),
          .SUM_BITS(SUM_BITS)
        ) u_cmul (
          .a_re(taps_use[COEF_BITS*COEF +: COEF_BITS]),
          .a_im(taps_use[COEF_BITS*(COEF+1) +: COEF_BITS]),
          .a3_re(taps_triple[(COEF_BITS+2)*COEF +: COEF_BITS+2]),
          .a3_im(taps_triple[(COEF_BITS+2)*(COEF+1) +: COEF_BITS+2]),
          .b_re_digits(digits_q[LOCAL][PART]),
          .b_im_digits(digits_q[LOCAL][PART+1]),
          .p_re_sum(product_sum[j][f][t][0]),
          .p_re_carry(product_carry[j][f][t][0]),
          .p_im_sum(product_sum[j][f][t][1]),
          .p_im_carry(product_carry[j][f][t][1])
        );
      end
    end
  end

  always_ff @(posedge clk_core) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_index_q <= index_q;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= valid_q;
    end
  end

  // adder trees: symbol j, output polarization o, part p
  for (genvar j = 0; j < 2; j++) begin : g_tree_symbol
    for (genvar o = 0; o < 2; o++) begin : g_tree_pol
      for (genvar p = 0; p < 2; p++) begin : g_tree_part
        logic [2*TERMS-1:0][SUM_BITS-1:0] leaf;
        logic [SUM_BITS-1:0]              total;

        // every term arrives in carry-save form and gives two leaves
        for (genvar m = 0; m < TERMS; m++) begin : g_leaf
          assign leaf[2*m] = product_sum_q[j][2*o + m%2][m/2][p];
          assign leaf[2*m+1] = product_carry_q[j][2*o + m%2][m/2][p];
        end

        always_comb begin
          total = '0;
          for (int m = 0; m < 2*TERMS; m++) begin
            total = total + leaf[m];
          end
        end

        always_ff @(posedge clk_core) begin
          sum_q[j][o][p] <= total;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    sum_index_q <= product_index_q;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  // rounding and saturation to 10 bits
  for (genvar j = 0; j < 2; j++) begin : g_round_symbol
    for (genvar o = 0; o < 2; o++) begin : g_round_pol
      for (genvar p = 0; p < 2; p++) begin : g_round_part
        localparam int PART = 4 * j + 2 * o + p;

        logic [SUM_BITS-7:0] rounded;
        logic                in_range;

        assign rounded = sum_q[j][o][p][SUM_BITS-1:6] + (SUM_BITS-6)'(sum_q[j][o][p][5]);
        assign in_range = (&rounded[SUM_BITS-7:9]) | ~(|rounded[SUM_BITS-7:9]);

        always_ff @(posedge clk_core) begin
          if (in_range) begin
            z[10*PART +: 10] <= rounded[9:0];
          end else begin
            z[10*PART +: 10] <= {rounded[SUM_BITS-7], {9{~rounded[SUM_BITS-7]}}};
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    z_index <= sum_index_q;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= sum_valid_q;
    end
  end

endmodule
