module crx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is static in each mode, so a plain mux is glitch free here
  assign clk_out = select ? clk_test : clk_func;

endmodule
