module crx_cmul #(
  parameter int A_BITS = 10,
  parameter int B_BITS = 6,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic signed [A_BITS-1:0]      a_re,
  input  logic signed [A_BITS-1:0]      a_im,
  input  logic signed [B_BITS-1:0]      b_re,
  input  logic signed [B_BITS-1:0]      b_im,
  output logic signed [A_BITS+B_BITS:0] p_re,
  output logic signed [A_BITS+B_BITS:0] p_im
);

  // a sum of two products needs one bit more than a product, a difference does not
  localparam int SUM_BITS = A_BITS + B_BITS + 1;
  localparam int DIFF_BITS = A_BITS + B_BITS;

  logic signed [SUM_BITS-1:0]  sum;
  logic signed [DIFF_BITS-1:0] difference;

  if (CONJUGATE) begin : g_conjugate
    assign sum = SUM_BITS'(a_re) * SUM_BITS'(b_re) + SUM_BITS'(a_im) * SUM_BITS'(b_im);
    assign difference = DIFF_BITS'(a_im) * DIFF_BITS'(b_re) - DIFF_BITS'(a_re) * DIFF_BITS'(b_im);
    assign p_re = sum;
    assign p_im = SUM_BITS'(difference);
  end else begin : g_direct
    assign difference = DIFF_BITS'(a_re) * DIFF_BITS'(b_re) - DIFF_BITS'(a_im) * DIFF_BITS'(b_im);
    assign sum = SUM_BITS'(a_re) * SUM_BITS'(b_im) + SUM_BITS'(a_im) * SUM_BITS'(b_re);
    assign p_re = SUM_BITS'(difference);
    assign p_im = sum;
  end

endmodule
