module crx_decision_out
  import crx_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       core_rst_n,
  input  logic [NUM_SLICES-1:0][7:0] slice_bits,
  input  logic                       slice_valid,
  output logic [8*NUM_SLICES-1:0]    dec_data,
  output logic                       dec_valid
);

  logic [NUM_SLICES-1:0][7:0] collect_bits_q;
  logic                       collect_valid_q;
  logic [8*NUM_SLICES-1:0]    output_bits_q;
  logic                       output_valid_q;

  // collection register
  always_ff @(posedge clk_core) begin
    collect_bits_q <= slice_bits;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      collect_valid_q <= 1'b0;
    end else begin
      collect_valid_q <= slice_valid;
    end
  end

  // output register
  always_ff @(posedge clk_core) begin
    output_bits_q <= collect_bits_q;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= collect_valid_q;
    end
  end

  // The reset synchronizer output falls without a clock edge, so dec_valid
  // drops at once when rst_core_n is asserted.
  assign dec_data = output_bits_q;
  assign dec_valid = output_valid_q & core_rst_n;

endmodule
