package crx_pkg;

  // taps per filter, set from the first synthesis
  localparam int NUM_TAPS = 2;

  localparam int NUM_COEFS = 8 * NUM_TAPS;
  localparam int NUM_SLICES = 8;
  localparam int SLICE_INPUTS = NUM_TAPS + 1;

  localparam int SAMPLE_BITS = 6;
  localparam int COEF_BITS = 10;
  localparam int ENGINE_BITS = 18;
  localparam int GRAD_BITS = 12;
  localparam int PHASE_BITS = 16;

  // updates suppressed after a tap load or restore, in clk_div2 edges
  localparam int TAP_FLUSH_EDGES = 11;

  // loop filter hold after a restore, in clk_div4 edges
  localparam int PHASE_FLUSH_EDGES = 6;

  localparam int NUM_REGS = 40;

endpackage
