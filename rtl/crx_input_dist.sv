module crx_input_dist
  import crx_pkg::*;
(
  input  logic                                                  clk_core,
  input  logic                                                  core_rst_n,
  input  logic                                                  div2_rst_n,
  input  logic [1:0]                                            div_count,
  input  logic [16*4*SAMPLE_BITS-1:0]                           adc_data,
  input  logic                                                  adc_valid,
  output logic [NUM_SLICES-1:0][SLICE_INPUTS*4*SAMPLE_BITS-1:0] slice_samples,
  output logic [NUM_SLICES-1:0]                                 slice_valid,
  output logic [NUM_SLICES-1:0][1:0]                            slice_index
);

  localparam int SYMBOL_BITS = 4 * SAMPLE_BITS;
  localparam int WORD_BITS = 16 * SYMBOL_BITS;
  localparam int WRAP_BITS = (NUM_TAPS - 1) * SYMBOL_BITS;

  logic [WORD_BITS-1:0]           input_data_q;
  logic                           input_valid_q;
  logic [1:0]                     input_index_q;
  logic [WRAP_BITS-1:0]           wrap_q;
  logic [WORD_BITS+WRAP_BITS-1:0] extended_word;
  logic                           div2_reset_seen_q;
  logic                           taps_ready_q;

  // input register
  always_ff @(posedge clk_core) begin
    input_data_q <= adc_data;
    input_index_q <= div_count + 2'd1;
  end

  // words after a core reset
  // The slices' tap shadows run on clk_div2, which stops during a core reset,
  // so they keep the old taps until the clk_div2 domain reset that follows.
  // Words are dropped until that reset has ended, when the identity taps and
  // the zero phase are in use.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      div2_reset_seen_q <= 1'b0;
      taps_ready_q <= 1'b0;
    end else begin
      if (!div2_rst_n) begin
        div2_reset_seen_q <= 1'b1;
      end
      if (div2_reset_seen_q && div2_rst_n) begin
        taps_ready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= adc_valid && taps_ready_q;
    end
  end

  // last symbols of the last valid word
  // Cleared by reset so that slice 0 sees zero symbols ahead of the first word.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      wrap_q <= '0;
    end else if (input_valid_q) begin
      wrap_q <= input_data_q[WORD_BITS-1 -: WRAP_BITS];
    end
  end

  // Symbol g of the word starts at bit SYMBOL_BITS*(g + NUM_TAPS - 1), which
  // puts the window of slice k at symbol position 2k.
  assign extended_word = {input_data_q, wrap_q};

  // distribution registers
  // Neighbouring slices take two of the same symbols. Every copy is kept,
  // because each one is placed next to its own slice.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk_core) begin
      slice_samples[slice] <= extended_word[2*SYMBOL_BITS*slice +: SLICE_INPUTS*SYMBOL_BITS];
      slice_index[slice] <= input_index_q;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        slice_valid[slice] <= 1'b0;
      end else begin
        slice_valid[slice] <= input_valid_q;
      end
    end
  end

endmodule
