module crx_tap_update
  import crx_pkg::*;
(
  input  logic                                      clk_div2,
  input  logic                                      div2_rst_n,
  input  logic [NUM_SLICES*NUM_COEFS*GRAD_BITS-1:0] slice_grad,
  input  logic [NUM_SLICES-1:0]                     slice_grad_valid,
  input  logic [3:0]                                step,
  input  logic                                      load_req,
  input  logic [NUM_COEFS*ENGINE_BITS-1:0]          load_taps,
  output logic [NUM_COEFS*COEF_BITS-1:0]            taps
);

  localparam int SUM_BITS = GRAD_BITS + 3;
  localparam int FLUSH_BITS = $clog2(TAP_FLUSH_EDGES + 1);
  localparam logic signed [ENGINE_BITS-1:0] COEF_ONE = ENGINE_BITS'(1 << 16);
  localparam logic signed [ENGINE_BITS-1:0] COEF_MAX = {1'b0, {(ENGINE_BITS-1){1'b1}}};
  localparam logic signed [ENGINE_BITS-1:0] COEF_MIN = {1'b1, {(ENGINE_BITS-1){1'b0}}};

  logic signed [GRAD_BITS-1:0]   gather_grad_q [NUM_SLICES][NUM_COEFS];
  logic [NUM_SLICES-1:0]         gather_valid_q;
  logic signed [ENGINE_BITS-1:0] coef_q [NUM_COEFS];
  logic signed [ENGINE_BITS-1:0] coef_next [NUM_COEFS];
  logic                          load_seen_q;
  logic [FLUSH_BITS-1:0]         flush_count_q;
  logic                          load_take;
  logic                          update_take;

  // gather registers
  always_ff @(posedge clk_div2) begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      for (int coef = 0; coef < NUM_COEFS; coef++) begin
        gather_grad_q[slice][coef] <= slice_grad[GRAD_BITS*(NUM_COEFS*slice+coef) +: GRAD_BITS];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      gather_valid_q <= '0;
    end else begin
      gather_valid_q <= slice_grad_valid;
    end
  end

  // The request lasts one clk_div4 cycle and is taken at the second clk_div2
  // edge that sees it, which is the clk_div4 edge where the phase loop loads.
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      load_seen_q <= 1'b0;
    end else begin
      load_seen_q <= load_req;
    end
  end

  assign load_take = load_req & load_seen_q;
  assign update_take = (&gather_valid_q) & (flush_count_q == '0);

  // sum, scale and saturate
  // Slices 5 to 7 are summed first because that partial sum is formed in the
  // southeast strip and only it crosses to the engine.
  always_comb begin
    for (int coef = 0; coef < NUM_COEFS; coef++) begin
      logic signed [SUM_BITS-1:0]      west_sum;
      logic signed [SUM_BITS-1:0]      east_sum;
      logic signed [SUM_BITS-1:0]      scaled_sum;
      logic signed [ENGINE_BITS:0]     wide_coef;

      west_sum = SUM_BITS'(gather_grad_q[0][coef])
               + SUM_BITS'(gather_grad_q[1][coef])
               + SUM_BITS'(gather_grad_q[2][coef])
               + SUM_BITS'(gather_grad_q[3][coef])
               + SUM_BITS'(gather_grad_q[4][coef]);
      east_sum = SUM_BITS'(gather_grad_q[5][coef])
               + SUM_BITS'(gather_grad_q[6][coef])
               + SUM_BITS'(gather_grad_q[7][coef]);
      scaled_sum = (west_sum + east_sum) >>> step;
      wide_coef = (ENGINE_BITS+1)'(coef_q[coef]) + (ENGINE_BITS+1)'(scaled_sum);

      if (wide_coef[ENGINE_BITS] != wide_coef[ENGINE_BITS-1]) begin
        coef_next[coef] = wide_coef[ENGINE_BITS] ? COEF_MIN : COEF_MAX;
      end else begin
        coef_next[coef] = wide_coef[ENGINE_BITS-1:0];
      end
    end
  end

  // engine coefficients
  always_ff @(posedge clk_div2) begin
    for (int coef = 0; coef < NUM_COEFS; coef++) begin
      if (!div2_rst_n) begin
        coef_q[coef] <= (coef == 0 || coef == 6 * NUM_TAPS) ? COEF_ONE : '0;
      end else if (load_take) begin
        coef_q[coef] <= load_taps[ENGINE_BITS*coef +: ENGINE_BITS];
      end else if (update_take) begin
        coef_q[coef] <= coef_next[coef];
      end
    end
  end

  // update suppression after a load
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      flush_count_q <= '0;
    end else if (load_take) begin
      flush_count_q <= FLUSH_BITS'(TAP_FLUSH_EDGES);
    end else if (flush_count_q != '0) begin
      flush_count_q <= flush_count_q - 1'b1;
    end
  end

  // coefficients in use
  always_comb begin
    for (int coef = 0; coef < NUM_COEFS; coef++) begin
      taps[COEF_BITS*coef +: COEF_BITS] = coef_q[coef][ENGINE_BITS-1 -: COEF_BITS];
    end
  end

endmodule
