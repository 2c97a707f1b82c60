module crx_lock_detect (
  input  logic        clk_div4,
  input  logic        div4_rst_n,
  input  logic        div2_rst_n,
  input  logic [6:0]  errors,
  input  logic [2:0]  words,
  input  logic [15:0] lock_thresh,
  input  logic [15:0] lock_window,
  output logic        locked
);

  logic [15:0] word_count_q;
  logic [16:0] error_count_q;
  logic        locked_q;
  logic [16:0] word_total;
  logic [17:0] error_sum;
  logic [16:0] error_total;
  logic        window_done;
  logic        window_pass;

  assign word_total = {1'b0, word_count_q} + 17'(words);
  assign error_sum = {1'b0, error_count_q} + 18'(errors);

  // Every total above 65535 compares alike against the 16-bit threshold, so the
  // error count saturates at 17 bits instead of covering the longest window.
  assign error_total = error_sum[17] ? '1 : error_sum[16:0];

  assign window_done = word_total >= {1'b0, lock_window};
  assign window_pass = locked_q ? (error_total <= {1'b0, lock_thresh})
                                : (error_total <= {2'b0, lock_thresh[15:1]});

  // window counts and lock
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n || !div2_rst_n || lock_window == '0) begin
      word_count_q <= '0;
      error_count_q <= '0;
      locked_q <= 1'b0;
    end else if (window_done) begin
      word_count_q <= '0;
      error_count_q <= '0;
      locked_q <= window_pass;
    end else begin
      word_count_q <= word_total[15:0];
      error_count_q <= error_total;
    end
  end

  assign locked = locked_q;

endmodule
