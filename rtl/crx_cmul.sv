module crx_cmul #(
  parameter int A_BITS = 10,
  parameter int B_BITS = 6,
  parameter bit CONJUGATE = 1'b0,
  parameter bit RECODE = 1'b0
) (
  input  logic signed [A_BITS-1:0]      a_re,
  input  logic signed [A_BITS-1:0]      a_im,
  // verilator lint_off UNUSEDSIGNAL
  input  logic signed [A_BITS+1:0]      a3_re,
  input  logic signed [A_BITS+1:0]      a3_im,
  // verilator lint_on UNUSEDSIGNAL
  input  logic signed [B_BITS-1:0]      b_re,
  input  logic signed [B_BITS-1:0]      b_im,
  output logic signed [A_BITS+B_BITS:0] p_re,
  output logic signed [A_BITS+B_BITS:0] p_im
);

  // a sum of two products needs one bit more than a product, a difference does not
  localparam int SUM_BITS = A_BITS + B_BITS + 1;
  localparam int DIFF_BITS = A_BITS + B_BITS;

  localparam int ROW_BITS = A_BITS + 2;
  localparam int DIGITS = (B_BITS + 2) / 3;

  // radix-8 partial product of one digit, inverted for a negative digit, with the carry that completes the negation
  function automatic logic [ROW_BITS:0] digit_row(
    input logic [3:0]                code,
    input logic                      negate,
    input logic signed [A_BITS-1:0]  single,
    input logic signed [A_BITS+1:0]  triple
  );
    logic signed [ROW_BITS-1:0] magnitude;
    logic                       sign;

    case (code)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = ROW_BITS'(single);
      4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = ROW_BITS'(single) <<< 1;
      4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = triple;
      4'b0111, 4'b1000: magnitude = ROW_BITS'(single) <<< 2;
      default: magnitude = '0;
    endcase
    sign = code[3] ^ negate;
    return {sign, magnitude ^ {ROW_BITS{sign}}};
  endfunction

  // sum of the digit rows of b times a, at the width of a full part
  function automatic logic signed [SUM_BITS-1:0] recoded_product(
    input logic [3*DIGITS:0]         code,
    input logic                      negate,
    input logic signed [A_BITS-1:0]  single,
    input logic signed [A_BITS+1:0]  triple
  );
    logic [ROW_BITS:0]          row;
    logic signed [SUM_BITS-1:0] total;

    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      row = digit_row(code[3*k +: 4], negate, single, triple);
      total = total + (SUM_BITS'(signed'(row[ROW_BITS-1:0])) <<< (3*k)) + (SUM_BITS'(row[ROW_BITS]) << (3*k));
    end
    return total;
  endfunction

  logic signed [SUM_BITS-1:0]  sum;
  logic signed [DIFF_BITS-1:0] difference;

  if (RECODE) begin : g_recode
    // b is recoded into radix-8 digits, so that three times a is the only hard multiple
    logic signed [3*DIGITS-1:0] br_wide;
    logic signed [3*DIGITS-1:0] bi_wide;
    logic        [3*DIGITS:0]   br_code;
    logic        [3*DIGITS:0]   bi_code;

    assign br_wide = (3*DIGITS)'(b_re);
    assign bi_wide = (3*DIGITS)'(b_im);
    assign br_code = {br_wide, 1'b0};
    assign bi_code = {bi_wide, 1'b0};

    if (CONJUGATE) begin : g_conjugate
      assign sum = recoded_product(br_code, 1'b0, a_re, a3_re) + recoded_product(bi_code, 1'b0, a_im, a3_im);
      assign difference = DIFF_BITS'(recoded_product(br_code, 1'b0, a_im, a3_im) + recoded_product(bi_code, 1'b1, a_re, a3_re));
    end else begin : g_direct
      assign difference = DIFF_BITS'(recoded_product(br_code, 1'b0, a_re, a3_re) + recoded_product(bi_code, 1'b1, a_im, a3_im));
      assign sum = recoded_product(bi_code, 1'b0, a_re, a3_re) + recoded_product(br_code, 1'b0, a_im, a3_im);
    end
  end else if (CONJUGATE) begin : g_plain_conjugate
    assign sum = SUM_BITS'(a_re) * SUM_BITS'(b_re) + SUM_BITS'(a_im) * SUM_BITS'(b_im);
    assign difference = DIFF_BITS'(a_im) * DIFF_BITS'(b_re) - DIFF_BITS'(a_re) * DIFF_BITS'(b_im);
  end else begin : g_plain_direct
    assign difference = DIFF_BITS'(a_re) * DIFF_BITS'(b_re) - DIFF_BITS'(a_im) * DIFF_BITS'(b_im);
    assign sum = SUM_BITS'(a_re) * SUM_BITS'(b_im) + SUM_BITS'(a_im) * SUM_BITS'(b_re);
  end

  if (CONJUGATE) begin : g_conjugate_out
    assign p_re = sum;
    assign p_im = SUM_BITS'(difference);
  end else begin : g_direct_out
    assign p_re = SUM_BITS'(difference);
    assign p_im = sum;
  end

endmodule
