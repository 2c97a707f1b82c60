module crx_tap_hold
  import crx_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_div2,
  input  logic                           div2_rst_n,
  input  logic [COEF_BITS*NUM_COEFS-1:0] taps,
  input  logic [15:0]                    phasor,
  input  logic                           adapt_en,
  input  logic                           interval,
  input  logic [1:0]                     grad_rule,
  input  logic [8:0]                     ref_amp,
  input  logic [8:0]                     err_thresh,
  output logic [COEF_BITS*NUM_COEFS-1:0] taps_use,
  output logic [(COEF_BITS+2)*NUM_COEFS-1:0] taps_triple,
  output logic [23:0]                    phasor_digits,
  output logic                           adapt_q,
  output logic                           interval_q,
  output logic [1:0]                     rule_q,
  output logic [8:0]                     ref_amp_q,
  output logic [8:0]                     err_thresh_q
);

  logic [COEF_BITS*NUM_COEFS-1:0] taps_shadow_q;
  logic [15:0]                    phasor_shadow_q;

  // shadows and configuration
  always_ff @(posedge clk_div2) begin
    taps_shadow_q <= taps;
    phasor_shadow_q <= phasor;
    interval_q <= interval;
    rule_q <= grad_rule;
    ref_amp_q <= ref_amp;
    err_thresh_q <= err_thresh;
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      adapt_q <= 1'b0;
    end else begin
      adapt_q <= adapt_en;
    end
  end

  // values in use
  always_ff @(posedge clk_core) begin
    taps_use <= taps_shadow_q;
  end

  // radix-4 digits of the cosine and sine, formed on the way from the shadow
  for (genvar i = 0; i < 8; i++) begin : g_phasor_digit
    logic [2:0] code;

    if (i % 4 == 0) begin : g_first
      assign code = {phasor_shadow_q[2*i +: 2], 1'b0};
    end else begin : g_next
      assign code = phasor_shadow_q[2*i-1 +: 3];
    end

    always_ff @(posedge clk_core) begin
      phasor_digits[3*i] <= code[2];
      phasor_digits[3*i+1] <= code[1] ^ code[0];
      phasor_digits[3*i+2] <= (code == 3'b011) | (code == 3'b100);
    end
  end

  // three times each coefficient for the recoded multipliers, formed on the way from the shadow
  for (genvar i = 0; i < NUM_COEFS; i++) begin : g_triple
    logic signed [COEF_BITS+1:0] single;

    assign single = (COEF_BITS+2)'(signed'(taps_shadow_q[COEF_BITS*i +: COEF_BITS]));

    always_ff @(posedge clk_core) begin
      taps_triple[(COEF_BITS+2)*i +: COEF_BITS+2] <= single + (single <<< 1);
    end
  end

endmodule
