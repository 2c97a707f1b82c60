`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 1300;

  localparam logic [7:0] PREFIX = 8'b0011_0101;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                lengths [CHAINS];
  logic              pattern [CHAINS][CYCLES];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  string             lengths_file;

  // Every functional input is left open, so it is X in the netlist. A scan
  // flop that takes D instead of SI makes the chain fail.
`ifdef SCAN_TOP
  // clk_core is held low because in shift it clocks only the divider
  thurso_crx dut (
    .clk_core(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b1),
    .rst_div2_n(1'b1),
    .rst_div4_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  crx_slice dut (
    .clk_core(scan_clk),
    .clk_div2(scan_clk),
    .core_rst_n(1'b1),
    .div2_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // patterns
  // Each chain gets the prefix and then its own LFSR sequence, so a chain of
  // the wrong length or one that reads another chain's input is caught.
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 8) begin
          pattern[chain][cycle] = PREFIX[7 - cycle];
        end else begin
          pattern[chain][cycle] = state[0];
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths file");
    end
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] >= CYCLES) begin
        $fatal(1, "chain %0d has length %0d, outside 1 to %0d", chain, lengths[chain], CYCLES - 1);
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    make_patterns();

    // shift
    // After rising edge n, a chain of length L shows the bit driven before
    // edge n - L + 1, inverted when L is odd.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - lengths[chain]] ^ lengths[chain][0])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle + 1;
            end
          end
        end
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        $display("SCAN PASS chain %0d length %0d, %0d bits checked", chain, lengths[chain], checked[chain]);
      end else begin
        $display("SCAN FAIL chain %0d length %0d, %0d of %0d bits wrong, first after edge %0d",
                 chain, lengths[chain], mismatches[chain], checked[chain], first_mismatch[chain]);
      end
    end
    $finish;
  end

endmodule
