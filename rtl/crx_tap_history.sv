module crx_tap_history
  import crx_pkg::*;
(
  input  logic                           clk_div4,
  input  logic                           div4_rst_n,
  input  logic                           scan_en,
  input  logic                           locked,
  input  logic                           div2_hold,
  input  logic                           resume,
  input  logic [3:0]                     snap_interval,
  input  logic [COEF_BITS*NUM_COEFS-1:0] taps_now,
  input  logic [15:0]                    phase_now,
  input  logic                           hist_req,
  input  logic [7:0]                     hist_index,
  output logic [255:0]                   hist_data,
  output logic                           frozen,
  output logic [7:0]                     ring_pointer
);

  localparam int TAP_BITS = COEF_BITS * NUM_COEFS;

  logic [15:0]  cycle_count_q;
  logic         pending_q;
  logic         locked_q;
  logic         frozen_q;
  logic [7:0]   pointer_q;

  logic [15:0]  due_mask;
  logic         due;
  logic         snapshot_write;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [255:0] snapshot;
  logic         ram_clk;

  // snapshot schedule
  assign due_mask = ~(16'hffff << snap_interval);
  assign due = (cycle_count_q & due_mask) == 16'd0;

  // A write displaced by a configuration access is made at the next edge.
  // The lock and freeze state still hold their old values at the edge where
  // this domain's reset is applied, so the reset itself blocks that write.
  assign snapshot_write = (due | pending_q) & locked & !frozen_q & !hist_req & div4_rst_n;

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      cycle_count_q <= 16'd0;
      pending_q <= 1'b0;
    end else begin
      cycle_count_q <= cycle_count_q + 16'd1;
      pending_q <= (due | pending_q) & hist_req;
    end
  end

  // ring pointer
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      pointer_q <= 8'd0;
    end else if (snapshot_write) begin
      pointer_q <= pointer_q + 8'd1;
    end
  end

  // freeze on loss of lock or clk_div2 reset
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      locked_q <= 1'b0;
      frozen_q <= 1'b0;
    end else begin
      locked_q <= locked;
      if ((locked_q & !locked) | div2_hold) begin
        frozen_q <= 1'b1;
      end else if (resume) begin
        frozen_q <= 1'b0;
      end
    end
  end

  assign frozen = frozen_q;
  assign ring_pointer = pointer_q;

  // snapshot word
  always_comb begin
    snapshot = 256'd0;
    snapshot[TAP_BITS-1:0] = taps_now;
    snapshot[255:240] = phase_now;
  end

  // macro port
  assign ram_ce = hist_req | snapshot_write;
  assign ram_addr = hist_req ? hist_index : pointer_q;

  crx_clock_gate u_ram_gate (
    .clk(clk_div4),
    .enable(ram_ce),
    .test_enable(scan_en),
    .gated_clk(ram_clk)
  );

  for (genvar q = 0; q < 4; q++) begin : g_ram
    crx_history_ram u_ram (
      .clk(ram_clk),
      .ce(ram_ce),
      .we(snapshot_write),
      .addr(ram_addr),
      .wdata(snapshot[64*q +: 64]),
      .rdata(hist_data[64*q +: 64])
    );
  end

endmodule
