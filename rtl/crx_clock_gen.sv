module crx_clock_gen (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  output logic       clk_core_gated,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] div_count
);

  logic [1:0] count_q;
  logic       core_enable_q;
  logic       div2_enable;
  logic       div4_enable;
  logic       core_gate_clk;
  logic       div2_gate_clk;
  logic       div4_gate_clk;

  // divider count
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + 2'd1;
    end
  end

  assign div_count = count_q;
  assign div2_enable = count_q[0];
  assign div4_enable = &count_q;

  // The clk_core gate enable is taken from ~test_mode instead of a constant 1.
  // Synthesis removes a register with a constant input, and the timer passes no
  // clock through a gate whose enable is tied off.
  always_ff @(posedge clk_core) begin
    core_enable_q <= ~test_mode;
  end

  // matched gates
  crx_clock_gate u_core_gate (
    .clk(clk_core),
    .enable(core_enable_q),
    .test_enable(scan_en),
    .gated_clk(core_gate_clk)
  );

  crx_clock_gate u_div2_gate (
    .clk(clk_core),
    .enable(div2_enable),
    .test_enable(scan_en),
    .gated_clk(div2_gate_clk)
  );

  crx_clock_gate u_div4_gate (
    .clk(clk_core),
    .enable(div4_enable),
    .test_enable(scan_en),
    .gated_clk(div4_gate_clk)
  );

  // shift clock select
  crx_clock_mux u_core_mux (
    .clk_func(core_gate_clk),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk_out(clk_core_gated)
  );

  crx_clock_mux u_div2_mux (
    .clk_func(div2_gate_clk),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk_out(clk_div2)
  );

  crx_clock_mux u_div4_mux (
    .clk_func(div4_gate_clk),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk_out(clk_div4)
  );

endmodule
