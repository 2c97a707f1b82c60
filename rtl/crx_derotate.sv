module crx_derotate (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [79:0] z,
  input  logic        z_valid,
  input  logic [1:0]  z_index,
  input  logic [23:0] phasor_digits,
  output logic [79:0] y,
  output logic        y_valid,
  output logic [1:0]  y_index
);

  localparam int PROD_BITS = 19;

  logic [3:0][1:0][PROD_BITS-1:0] product_sum;
  logic [3:0][1:0][PROD_BITS-1:0] product_carry;
  logic [3:0][1:0][PROD_BITS-1:0] sum_q;
  logic [3:0][1:0][PROD_BITS-1:0] carry_q;
  logic                           product_valid_q;
  logic [1:0]                     product_index_q;

  // multiply by the conjugate phasor, one polarization of one symbol each
  for (genvar s = 0; s < 4; s++) begin : g_multiply
    crx_cmul #(
      .A_BITS(10),
      .B_BITS(8),
      .DIGIT_SHIFT(2),
      .CONJUGATE(1'b1),
      .OFFSET(64)
    ) u_cmul (
      .a_re(z[20*s +: 10]),
      .a_im(z[20*s + 10 +: 10]),
      .a3_re('0),
      .a3_im('0),
      .b_re_digits(phasor_digits[11:0]),
      .b_im_digits(phasor_digits[23:12]),
      .p_re_sum(product_sum[s][0]),
      .p_re_carry(product_carry[s][0]),
      .p_im_sum(product_sum[s][1]),
      .p_im_carry(product_carry[s][1])
    );
  end

  always_ff @(posedge clk_core) begin
    sum_q <= product_sum;
    carry_q <= product_carry;
    product_index_q <= z_index;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= z_valid;
    end
  end

  // carry-propagate add, rounding and saturation to 10 bits
  for (genvar s = 0; s < 4; s++) begin : g_round
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [PROD_BITS-8:0] rounded;
      logic                 in_range;

      // the rounding half was added into the carry-save rows
      assign rounded = (PROD_BITS-7)'((sum_q[s][p] + carry_q[s][p]) >> 7);
      assign in_range = (&rounded[PROD_BITS-8:9]) | ~(|rounded[PROD_BITS-8:9]);

      always_ff @(posedge clk_core) begin
        if (in_range) begin
          y[20*s + 10*p +: 10] <= rounded[9:0];
        end else begin
          y[20*s + 10*p +: 10] <= {rounded[PROD_BITS-8], {9{~rounded[PROD_BITS-8]}}};
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    y_index <= product_index_q;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= product_valid_q;
    end
  end

endmodule
