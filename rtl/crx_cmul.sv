module crx_cmul #(
  parameter int A_BITS = 10,
  parameter int B_BITS = 6,
  parameter int DIGIT_SHIFT = 3,
  parameter bit CONJUGATE = 1'b0,
  parameter int OFFSET = 0,
  parameter int SUM_BITS = A_BITS + B_BITS + 1,
  localparam int DIGITS = (B_BITS + DIGIT_SHIFT - 1) / DIGIT_SHIFT,
  localparam int DIGIT_BITS = DIGIT_SHIFT == 3 ? 5 : 3,
  localparam int ROW_BITS = DIGIT_SHIFT == 3 ? A_BITS + 2 : A_BITS + 1
) (
  input  logic signed [A_BITS-1:0]      a_re,
  input  logic signed [A_BITS-1:0]      a_im,
  // verilator lint_off UNUSEDSIGNAL
  input  logic signed [ROW_BITS-1:0]    a3_re,
  input  logic signed [ROW_BITS-1:0]    a3_im,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DIGIT_BITS*DIGITS-1:0]  b_re_digits,
  input  logic [DIGIT_BITS*DIGITS-1:0]  b_im_digits,
  output logic [SUM_BITS-1:0]           p_re_sum,
  output logic [SUM_BITS-1:0]           p_re_carry,
  output logic [SUM_BITS-1:0]           p_im_sum,
  output logic [SUM_BITS-1:0]           p_im_carry
);

  // a digit of b is {four, three, two, one, negative} in radix 8 and {two, one, negative} in radix 4
  function automatic logic [ROW_BITS:0] digit_row(
    input logic [DIGIT_BITS-1:0]      digit,
    input logic                       negate,
    input logic signed [A_BITS-1:0]   single,
    input logic signed [ROW_BITS-1:0] triple
  );
    logic [4:0]          select;
    logic [ROW_BITS-1:0] magnitude;
    logic                sign;

    select = 5'(digit);
    magnitude = ({ROW_BITS{select[1]}} & ROW_BITS'(single))
              | ({ROW_BITS{select[2]}} & (ROW_BITS'(single) << 1))
              | ({ROW_BITS{select[3]}} & triple)
              | ({ROW_BITS{select[4]}} & (ROW_BITS'(single) << 2));
    sign = select[0] ^ negate;
    return {sign, magnitude ^ {ROW_BITS{sign}}};
  endfunction

  // sign extension of the rows, which are kept at their own width with the sign bit inverted
  localparam logic [SUM_BITS-1:0] EXTENSION = extension_constant();

  function automatic logic [SUM_BITS-1:0] extension_constant();
    logic [SUM_BITS-1:0] total;

    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (SUM_BITS'(1) << (ROW_BITS - 1 + DIGIT_SHIFT*k));
    end
    return total;
  endfunction

  localparam int ROWS = 2 * DIGITS + 2;

  // rows of b times a, where the carry that completes a negative row sits in the free low bits of
  // the next row, and the carry of the last digit is left alone in the final row
  function automatic logic [DIGITS:0][SUM_BITS-1:0] recoded_rows(
    input logic [DIGIT_BITS*DIGITS-1:0] digits,
    input logic                         negate,
    input logic signed [A_BITS-1:0]     single,
    input logic signed [ROW_BITS-1:0]   triple
  );
    logic [ROW_BITS:0]               row;
    logic [ROW_BITS-1:0]             biased;
    logic                            carry;
    logic [DIGITS:0][SUM_BITS-1:0]   rows;

    carry = 1'b0;
    for (int k = 0; k < DIGITS; k++) begin
      row = digit_row(digits[DIGIT_BITS*k +: DIGIT_BITS], negate, single, triple);
      biased = {~row[ROW_BITS-1], row[ROW_BITS-2:0]};
      if (k == 0) begin
        rows[k] = SUM_BITS'(biased);
      end else begin
        rows[k] = SUM_BITS'({biased, DIGIT_SHIFT'(carry)}) << (DIGIT_SHIFT*(k-1));
      end
      carry = row[ROW_BITS];
    end
    rows[DIGITS] = SUM_BITS'(carry) << (DIGIT_SHIFT*(DIGITS-1));
    return rows;
  endfunction

  // the result is left in carry-save form, and the user resolves it in the same stage or the next
  function automatic logic [1:0][SUM_BITS-1:0] carry_save(
    input logic [DIGITS:0][SUM_BITS-1:0] first,
    input logic [DIGITS:0][SUM_BITS-1:0] second
  );
    logic [3*ROWS-1:0][SUM_BITS-1:0] queue;
    logic [SUM_BITS-1:0]             a;
    logic [SUM_BITS-1:0]             b;
    logic [SUM_BITS-1:0]             c;

    // both extension constants are zero below the row width, so they fill the top of the first row
    queue = '0;
    for (int k = 0; k < DIGITS; k++) begin
      queue[2*k] = first[k];
      queue[2*k+1] = second[k];
    end
    queue[0] = first[0] | SUM_BITS'(2 * EXTENSION);
    queue[2*DIGITS] = first[DIGITS] + SUM_BITS'(OFFSET);
    queue[2*DIGITS+1] = second[DIGITS];

    // three to two in the order of arrival, so the dense rows meet first
    for (int step = 0; step < ROWS - 2; step++) begin
      a = queue[3*step];
      b = queue[3*step+1];
      c = queue[3*step+2];
      queue[ROWS+2*step] = a ^ b ^ c;
      queue[ROWS+2*step+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return {queue[3*ROWS-5], queue[3*ROWS-6]};
  endfunction

  if (CONJUGATE) begin : g_conjugate
    assign {p_re_carry, p_re_sum} = carry_save(recoded_rows(b_re_digits, 1'b0, a_re, a3_re), recoded_rows(b_im_digits, 1'b0, a_im, a3_im));
    assign {p_im_carry, p_im_sum} = carry_save(recoded_rows(b_re_digits, 1'b0, a_im, a3_im), recoded_rows(b_im_digits, 1'b1, a_re, a3_re));
  end else begin : g_direct
    assign {p_re_carry, p_re_sum} = carry_save(recoded_rows(b_re_digits, 1'b0, a_re, a3_re), recoded_rows(b_im_digits, 1'b1, a_im, a3_im));
    assign {p_im_carry, p_im_sum} = carry_save(recoded_rows(b_im_digits, 1'b0, a_re, a3_re), recoded_rows(b_re_digits, 1'b0, a_im, a3_im));
  end

endmodule
