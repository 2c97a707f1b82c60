`timescale 1ns/1ps

package crx_bench_pkg;

  import crx_pkg::*;

  typedef int coef_set_t [NUM_COEFS];

  // opcodes and response status
  // words dropped after the core synchronizer releases, while the slices wait for the identity taps
  localparam int CORE_RESET_DROPPED_WORDS = 13;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_SNAP_READ = 3;
  localparam int OP_RESTORE = 4;
  localparam int OP_RESUME = 5;

  localparam int ST_OK = 0;
  localparam int ST_UNKNOWN = 1;
  localparam int ST_RANGE = 2;
  localparam int ST_MALFORMED = 3;

  // register map
  localparam int REG_CONTROL = 'h00;
  localparam int REG_STEP = 'h01;
  localparam int REG_REF_AMP = 'h02;
  localparam int REG_ERR_THRESH = 'h03;
  localparam int REG_LOOP_GAIN = 'h04;
  localparam int REG_LOCK_THRESH = 'h05;
  localparam int REG_LOCK_WINDOW = 'h06;
  localparam int REG_SNAP_INTERVAL = 'h07;
  localparam int REG_TAP_LOAD = 'h08;
  localparam int REG_STATUS = 'h09;
  localparam int REG_PHASE = 'h0A;
  localparam int REG_TAP0 = 'h10;
  localparam int REG_LAST = 'h27;
  localparam int REG_COUNT = REG_LAST + 1;

  localparam int CTRL_ADAPT = 1;
  localparam int CTRL_TRACK = 2;
  localparam int CTRL_INTERVAL2 = 4;

  localparam int STATUS_LOCKED = 1;
  localparam int STATUS_FROZEN = 2;
  localparam int STATUS_DIV2_RESET = 4;

  localparam int IDENTITY_COEF = 65536;

  function automatic logic [31:0] make_header(int opcode, int count, int address, int reserved = 0);
    logic [31:0] header;
    header[31:28] = 4'(opcode);
    header[27:24] = 4'(reserved);
    header[23:16] = 8'(count);
    header[15:0] = 16'(address);
    return header;
  endfunction

  function automatic logic [31:0] make_response(int opcode, int status, int count, int address);
    return make_header(opcode, count, address, status);
  endfunction

  function automatic logic [31:0] reg_mask(int address);
    case (address)
      REG_CONTROL: return 32'h0000_0037;
      REG_STEP: return 32'h0000_000F;
      REG_REF_AMP: return 32'h0000_01FF;
      REG_ERR_THRESH: return 32'h0000_01FF;
      REG_LOOP_GAIN: return 32'h0000_0F0F;
      REG_LOCK_THRESH: return 32'h0000_FFFF;
      REG_LOCK_WINDOW: return 32'h0000_FFFF;
      REG_SNAP_INTERVAL: return 32'h0000_000F;
      default: return (address >= REG_TAP0 && address < REG_TAP0 + NUM_COEFS) ? 32'h0003_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(int address);
    case (address)
      REG_STEP: return 8;
      REG_REF_AMP: return 64;
      REG_ERR_THRESH: return 32;
      REG_LOOP_GAIN: return 32'h0A04;
      REG_LOCK_THRESH: return 64;
      REG_LOCK_WINDOW: return 256;
      REG_SNAP_INTERVAL: return 8;
      REG_TAP0, REG_TAP0 + 6 * NUM_TAPS: return IDENTITY_COEF;
      default: return 0;
    endcase
  endfunction

  // arithmetic of the datapath
  function automatic int sat(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int rnd(int value, int shift);
    return (value + (1 << (shift - 1))) >>> shift;
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0) return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  function automatic int phasor_cos(int theta);
    int index = (theta >> 8) & 255;
    return round_away(127.0 * $cos(2.0 * 3.14159265358979 * index / 256.0));
  endfunction

  function automatic int phasor_sin(int theta);
    int index = (theta >> 8) & 255;
    return round_away(127.0 * $sin(2.0 * 3.14159265358979 * index / 256.0));
  endfunction

  function automatic int coef_in_use(logic [31:0] engine_value);
    logic signed [17:0] full = engine_value[17:0];
    return int'(full) >>> 8;
  endfunction

  function automatic int coef_index(int filter, int tap, int part);
    return 2 * NUM_TAPS * filter + 2 * tap + part;
  endfunction

  function automatic void identity_taps(output coef_set_t taps);
    foreach (taps[i]) taps[i] = 0;
    taps[coef_index(0, 0, 0)] = 256;
    taps[coef_index(3, 0, 0)] = 256;
  endfunction

  function automatic int sample_of(logic [383:0] word, logic [383:0] previous, int symbol, int component);
    logic signed [5:0] value;
    if (symbol < 0) value = previous[24 * (symbol + 16) + 6 * component +: 6];
    else value = word[24 * symbol + 6 * component +: 6];
    return int'(value);
  endfunction

  function automatic logic [23:0] make_symbol(int xi, int xq, int yi, int yq);
    return {6'(yq), 6'(yi), 6'(xq), 6'(xi)};
  endfunction

  // decisions of one word with fixed taps and phasor
  function automatic logic [63:0] decide_word(logic [383:0] word, logic [383:0] previous,
                                              coef_set_t taps, int cos_value, int sin_value);
    logic [63:0] bits = '0;
    for (int s = 0; s < 16; s++) begin
      for (int out_pol = 0; out_pol < 2; out_pol++) begin
        int sum_re = 0;
        int sum_im = 0;
        int zi, zq, yi, yq;
        for (int t = 0; t < NUM_TAPS; t++) begin
          for (int in_pol = 0; in_pol < 2; in_pol++) begin
            int filter = 2 * out_pol + in_pol;
            int cr = taps[coef_index(filter, t, 0)];
            int ci = taps[coef_index(filter, t, 1)];
            int vr = sample_of(word, previous, s - t, 2 * in_pol);
            int vi = sample_of(word, previous, s - t, 2 * in_pol + 1);
            sum_re += cr * vr - ci * vi;
            sum_im += cr * vi + ci * vr;
          end
        end
        zi = sat(rnd(sum_re, 6), 10);
        zq = sat(rnd(sum_im, 6), 10);
        yi = sat(rnd(zi * cos_value + zq * sin_value, 7), 10);
        yq = sat(rnd(zq * cos_value - zi * sin_value, 7), 10);
        bits[4 * s + 2 * out_pol] = yi < 0;
        bits[4 * s + 2 * out_pol + 1] = yq < 0;
      end
    end
    return bits;
  endfunction

  function automatic logic [255:0] snapshot_of(coef_set_t taps, int theta);
    logic [255:0] word = '0;
    foreach (taps[i]) word[10 * i +: 10] = 10'(taps[i]);
    word[255:240] = 16'(theta);
    return word;
  endfunction

endpackage

module thurso_crx_tb;

  import crx_pkg::*;
  import crx_bench_pkg::*;

  localparam int RING_SLOTS = 64;
  localparam int CASE_WORDS_MAX = 8192;
  localparam int CFG_TIMEOUT_CYCLES = 6000;
  localparam real CFG_DRIVE_DELAY = 0.15;
  localparam real WATCHDOG_NS = 400000.0;

  typedef enum int {TRAFFIC_IDLE, TRAFFIC_CLEAN, TRAFFIC_NOISE, TRAFFIC_CASE, TRAFFIC_PROBE} traffic_t;

  real period_ns = 0.9412;
  string test_name;
  int errors = 0;

  logic clk_core = 0;
  logic scan_clk = 0;
  logic rst_core_n = 1;
  logic rst_div2_n = 1;
  logic rst_div4_n = 1;
  logic [383:0] adc_data = '0;
  logic adc_valid = 0;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_valid = 0;
  logic cfg_out_ready = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;

  wire cfg_clk;
  wire [63:0] dec_data;
  wire dec_valid;
  wire cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_valid;
  wire [39:0] scan_out;

  thurso_crx dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .cfg_clk(cfg_clk),
    .rst_core_n(rst_core_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors == 40) $display("further failures are counted only");
  endfunction

  task automatic finish_run();
    $display("%s: %0d clk_core cycles, %0d configuration words taken", test_name, core_edge, tx_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // edge numbering and the core reset synchronizer as seen from the ports

  longint core_edge = 0;
  logic [1:0] core_sync_model = 2'b00;
  int released_edges = 0;
  bit capture_now = 0;
  longint core_reset_edge = -1;
  longint div4_edge = 0;
  longint div4_count = 0;

  always @(posedge clk_core) begin
    core_edge++;
    if (core_sync_model[1]) released_edges++;
    capture_now = released_edges > CORE_RESET_DROPPED_WORDS;
    core_sync_model = rst_core_n ? {core_sync_model[0], 1'b1} : 2'b00;
    if (!rst_core_n) released_edges = 0;
  end

  always @(posedge cfg_clk) begin
    #(period_ns / 4.0);
    div4_edge = core_edge;
  end

  function automatic longint next_div4_edge(longint after);
    longint edge_number = div4_edge;
    while (edge_number <= after) edge_number += 4;
    return edge_number;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_edge(longint edge_number);
    while (core_edge < edge_number) @(negedge clk_core);
  endtask

  // sample traffic

  traffic_t traffic = TRAFFIC_IDLE;
  int clean_amp = 16;
  int gap_percent = 0;
  logic driven_valid [RING_SLOTS];
  logic [383:0] driven_data [RING_SLOTS];

  logic [387:0] case_stimulus [CASE_WORDS_MAX];
  logic [67:0] case_expected [CASE_WORDS_MAX];
  logic [47:0] case_config [256];
  logic [63:0] case_writes [32];
  int case_words = 0;
  longint case_base = 0;

  longint probe_error_edge = 0;
  int probe_r0 = 0;

  function automatic logic [383:0] random_word();
    logic [383:0] word;
    for (int i = 0; i < 12; i++) word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [383:0] clean_word(int amplitude);
    logic [383:0] word;
    for (int s = 0; s < 16; s++) begin
      logic [3:0] signs = 4'($urandom);
      word[24 * s +: 24] = make_symbol(signs[0] ? -amplitude : amplitude, signs[1] ? -amplitude : amplitude,
                                       signs[2] ? -amplitude : amplitude, signs[3] ? -amplitude : amplitude);
    end
    return word;
  endfunction

  // error word and the words around it: the selected positions of words k-1 and k carry an XI error,
  // the other positions of every later word sit on the XI decision boundary
  function automatic logic [383:0] probe_word(longint offset);
    logic [383:0] word = clean_word(31);
    for (int s = 0; s < 16; s++) begin
      bit selected = (s & 1) == probe_r0;
      if (offset == -1 || offset == 0) begin
        word[24 * s +: 24] = selected ? make_symbol(0, 31, 31, 31) : make_symbol(0, 0, 0, 0);
      end else if (offset > 0 && !selected) begin
        word[24 * s +: 24] = make_symbol(0, -31, -31, -31);
      end
    end
    return word;
  endfunction

  function automatic void drive_next(longint edge_number);
    logic valid;
    logic [383:0] data;
    longint index;
    bit gap = gap_percent > 0 && $urandom_range(99) < gap_percent;
    valid = 0;
    data = '0;
    case (traffic)
      TRAFFIC_CLEAN: begin
        valid = !gap;
        data = gap ? random_word() : clean_word(clean_amp);
      end
      TRAFFIC_NOISE: begin
        valid = !gap;
        data = random_word();
      end
      TRAFFIC_CASE: begin
        index = edge_number - case_base;
        if (index >= 0 && index < case_words) begin
          valid = case_stimulus[index][384];
          data = case_stimulus[index][383:0];
        end
      end
      TRAFFIC_PROBE: begin
        valid = 1;
        data = probe_word(edge_number - probe_error_edge);
      end
      default: ;
    endcase
    adc_valid = valid;
    adc_data = data;
    driven_valid[edge_number % RING_SLOTS] = valid;
    driven_data[edge_number % RING_SLOTS] = data;
  endfunction

  // decision checking against the case files or the bench reference

  int check_level = 0;
  bit case_active = 0;
  bit probe_active = 0;
  longint probe_first_change = -1;
  longint case_symbols_out = 0;
  longint latency_error_word = -1;
  longint latency_first_flip = -1;

  coef_set_t ref_taps;
  coef_set_t alt_taps;
  int ref_cos = 127;
  int ref_sin = 0;
  int alt_cos = 127;
  int alt_sin = 0;
  bit ref_alt_on = 0;
  bit ref_switched = 0;
  int ref_epoch = 0;
  logic [383:0] prev_word = '0;

  int slot_mode [RING_SLOTS];
  logic slot_valid [RING_SLOTS];
  logic [63:0] slot_primary [RING_SLOTS];
  logic [63:0] slot_alt [RING_SLOTS];
  logic [63:0] slot_mixed [RING_SLOTS];
  bit slot_has_alt [RING_SLOTS];
  int slot_epoch [RING_SLOTS];
  longint slot_word [RING_SLOTS];

  function automatic void check_slot(longint edge_number);
    int slot = int'(edge_number % RING_SLOTS);
    bit match_primary;
    bit match_alt;
    bit match_mixed;
    bit current;
    if (slot_mode[slot] == 0) return;
    if (dec_valid !== slot_valid[slot]) begin
      fail($sformatf("dec_valid %b after edge %0d, expected %b (word %0d)", dec_valid, edge_number,
                     slot_valid[slot], slot_word[slot]));
    end else if (slot_valid[slot] && slot_mode[slot] == 3) begin
      case_symbols_out += 16;
      if (dec_data !== slot_primary[slot]) begin
        fail($sformatf("case word %0d: dec_data %h, model %h", slot_word[slot], dec_data, slot_primary[slot]));
      end
      if (slot_word[slot] > latency_error_word && latency_error_word >= 0 && latency_first_flip < 0 &&
          dec_data !== '0) begin
        latency_first_flip = slot_word[slot];
      end
    end else if (slot_valid[slot] && slot_mode[slot] == 2) begin
      match_primary = dec_data === slot_primary[slot];
      match_alt = slot_has_alt[slot] && dec_data === slot_alt[slot];
      match_mixed = slot_has_alt[slot] && dec_data === slot_mixed[slot];

      // the order of old and new is judged only on words of the latest transition
      current = slot_epoch[slot] == ref_epoch;
      if (slot_has_alt[slot]) begin
        if (match_alt && !match_primary && (!match_mixed || slot_alt[slot] === slot_mixed[slot])) begin
          if (current) ref_switched = 1;
        end else if (match_mixed && !match_alt && !match_primary) begin
          if (current && ref_switched) fail($sformatf("word at edge %0d: old phasor after the new one", edge_number - 10));
        end else if (!match_alt && !match_primary) begin
          fail($sformatf("word at edge %0d: dec_data %h matches neither tap set (%h, %h)", edge_number - 10,
                         dec_data, slot_primary[slot], slot_alt[slot]));
        end else if (!match_alt && current && ref_switched) begin
          fail($sformatf("word at edge %0d: decisions went back to the old tap set", edge_number - 10));
        end
      end else if (!match_primary) begin
        if (probe_active) begin
          if (probe_first_change < 0) probe_first_change = edge_number - 10;
        end else begin
          fail($sformatf("word at edge %0d: dec_data %h, expected %h", edge_number - 10, dec_data,
                         slot_primary[slot]));
        end
      end
    end
    slot_mode[slot] = 0;
  endfunction

  function automatic void capture_slot(longint edge_number);
    int slot = int'((edge_number + 10) % RING_SLOTS);
    logic valid = driven_valid[edge_number % RING_SLOTS];
    logic [383:0] data = driven_data[edge_number % RING_SLOTS];
    longint index = edge_number - case_base;
    slot_mode[slot] = 0;
    slot_word[slot] = edge_number;
    slot_has_alt[slot] = 0;
    if (!capture_now || core_reset_edge >= edge_number) begin
      if (check_level > 0 || case_active) begin
        slot_mode[slot] = 1;
        slot_valid[slot] = 0;
      end
      return;
    end
    if (case_active && index >= 0 && index < case_words) begin
      slot_mode[slot] = 3;
      slot_valid[slot] = case_expected[index][64];
      slot_primary[slot] = case_expected[index][63:0];
      slot_word[slot] = index;
    end else if (check_level > 0) begin
      slot_mode[slot] = check_level;
      slot_valid[slot] = valid;
      if (valid && check_level == 2) begin
        slot_primary[slot] = decide_word(data, prev_word, ref_taps, ref_cos, ref_sin);
        slot_has_alt[slot] = ref_alt_on;
        slot_epoch[slot] = ref_epoch;
        // the taps of a restore reach the multipliers one word ahead of its phasor, so one word may pair them
        if (ref_alt_on) begin
          slot_alt[slot] = decide_word(data, prev_word, alt_taps, alt_cos, alt_sin);
          slot_mixed[slot] = decide_word(data, prev_word, alt_taps, ref_cos, ref_sin);
        end
      end
    end
    if (valid) prev_word = data;
  endfunction

  always @(negedge clk_core) begin
    check_slot(core_edge);
    capture_slot(core_edge);
    drive_next(core_edge + 1);
  end

  // The synchronizer clears without a clock edge, so the word in the input register is lost as
  // well. Its slot can be filled after this at the same negedge, so the edge is recorded.
  always @(negedge rst_core_n) begin
    core_sync_model = 2'b00;
    released_edges = 0;
    core_reset_edge = core_edge;
    prev_word = '0;
    for (int i = 0; i < RING_SLOTS; i++) begin
      if (slot_mode[i] != 0) begin
        slot_mode[i] = 1;
        slot_valid[i] = 0;
      end
    end
  end

  function automatic void ref_set(coef_set_t taps, int theta);
    ref_taps = taps;
    ref_cos = phasor_cos(theta);
    ref_sin = phasor_sin(theta);
    ref_alt_on = 0;
  endfunction

  function automatic void ref_transition(coef_set_t taps, int theta);
    alt_taps = taps;
    alt_cos = phasor_cos(theta);
    alt_sin = phasor_sin(theta);
    ref_alt_on = 1;
    ref_switched = 0;
    ref_epoch++;
  endfunction

  function automatic void ref_commit();
    ref_taps = alt_taps;
    ref_cos = alt_cos;
    ref_sin = alt_sin;
    ref_alt_on = 0;
  endfunction

  // outputs that must stay 0 while their domain is in reset

  int quiet_dec = 0;
  int quiet_in_ready = 0;
  int quiet_out_valid = 0;
  int cfg_clk_stopped = 0;

  function automatic void check_quiet();
    if (quiet_dec > 0 && dec_valid !== 1'b0) fail("dec_valid is not 0 during the core reset");
    if (quiet_in_ready > 0 && cfg_in_ready !== 1'b0) fail("cfg_in_ready is not 0 during a reset");
    if (quiet_out_valid > 0 && cfg_out_valid !== 1'b0) fail("cfg_out_valid is not 0 during a reset");
  endfunction

  always @(clk_core) begin
    #(period_ns / 8.0);
    check_quiet();
  end

  always @(posedge cfg_clk) begin
    if (cfg_clk_stopped > 0) fail("cfg_clk rose during the core reset");
  end

  // configuration master, clocked by cfg_clk

  logic [32:0] tx_queue [$];
  logic [31:0] no_data [$];
  logic [31:0] rx_queue [$];
  int rx_remaining = 0;
  int outstanding = 0;
  int cfg_epoch = 0;
  bit out_hold = 0;
  logic [31:0] out_hold_data = '0;
  bit cfg_backpressure = 0;
  bit cfg_gaps = 0;
  int bp_left = 0;
  bit bp_level = 1;
  bit in_offered = 0;
  longint tx_accepted = 0;
  longint accept_count = 0;
  longint accept_edge = 0;
  logic [31:0] register_shadow [REG_COUNT];

  function automatic void take_response_word(logic [31:0] word);
    if (rx_remaining == 0) begin
      if (outstanding <= 0) fail($sformatf("response header %h without a request", word));
      rx_remaining = int'(word[23:16]);
      if (rx_remaining == 0 && outstanding > 0) outstanding--;
    end else begin
      rx_remaining--;
      if (rx_remaining == 0 && outstanding > 0) outstanding--;
    end
    rx_queue.push_back(word);
  endfunction

  function automatic void cfg_drive();
    bit gap = cfg_gaps && !in_offered && $urandom_range(3) == 0;
    if (tx_queue.size() > 0 && !gap) begin
      cfg_in_valid = 1;
      cfg_in_data = tx_queue[0][31:0];
    end else begin
      cfg_in_valid = 0;
      cfg_in_data = $urandom;
    end
    in_offered = cfg_in_valid;
    if (cfg_backpressure) begin
      if (bp_left == 0) begin
        bp_level = $urandom_range(1) == 1;
        bp_left = $urandom_range(8, 1);
      end
      bp_left--;
      cfg_out_ready = bp_level;
    end else begin
      cfg_out_ready = 1;
    end
  endfunction

  always @(posedge cfg_clk) begin
    bit in_fire;
    bit out_fire;
    logic [32:0] word;
    div4_count++;
    in_fire = cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1;
    out_fire = cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1;
    if (out_hold && !(cfg_out_valid === 1'b1 && cfg_out_data === out_hold_data)) begin
      fail($sformatf("response word %h changed or withdrawn while cfg_out_ready was 0", out_hold_data));
    end
    out_hold = cfg_out_valid === 1'b1 && cfg_out_ready !== 1'b1;
    out_hold_data = cfg_out_data;
    if (out_fire) take_response_word(cfg_out_data);
    if (in_fire) begin
      in_offered = 0;
      if (tx_queue.size() > 0) begin
        word = tx_queue.pop_front();
        tx_accepted++;
        accept_count = div4_count;
        if (word[32]) begin
          if (outstanding > 0) fail($sformatf("header %h taken while a response was waiting", word[31:0]));
          outstanding++;
        end
      end
    end
    #(CFG_DRIVE_DELAY);

    // core_edge is counted in the same time step as the cfg_clk edge, so it is read afterwards
    if (in_fire) accept_edge = core_edge;
    cfg_drive();
  end

  // a reset of the clk_div4 domain drops the packet and the response in progress
  function automatic void cfg_flush();
    tx_queue.delete();
    rx_queue.delete();
    rx_remaining = 0;
    outstanding = 0;
    out_hold = 0;
    in_offered = 0;
    cfg_epoch++;
    cfg_in_valid = 0;
  endfunction

  // offer the first queued word without waiting for a cfg_clk edge, while the clock is stopped
  function automatic void cfg_drive_now();
    if (tx_queue.size() > 0) begin
      cfg_in_valid = 1;
      cfg_in_data = tx_queue[0][31:0];
      in_offered = 1;
    end
  endfunction

  function automatic void cfg_send(logic [31:0] header, logic [31:0] data [$]);
    tx_queue.push_back({1'b1, header});
    foreach (data[i]) tx_queue.push_back({1'b0, data[i]});
  endfunction

  task automatic cfg_receive(output logic [31:0] response [$], output bit ok);
    int epoch = cfg_epoch;
    int waited = 0;
    response = {};
    ok = 0;
    forever begin
      if (cfg_epoch != epoch) return;
      while (rx_queue.size() > 0 && (response.size() == 0 || response.size() < int'(response[0][23:16]) + 1)) begin
        response.push_back(rx_queue.pop_front());
      end
      if (response.size() > 0 && response.size() == int'(response[0][23:16]) + 1) begin
        ok = 1;
        return;
      end
      waited++;
      if (waited > CFG_TIMEOUT_CYCLES) begin
        fail($sformatf("no complete response within %0d clk_core cycles (%0d words)", CFG_TIMEOUT_CYCLES,
                       response.size()));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  function automatic bit check_response(logic [31:0] response [$], logic [31:0] header, int words, string what);
    if (response.size() == 0) begin
      fail($sformatf("%s: no response", what));
      return 0;
    end
    if (response[0] !== header || response.size() != words + 1) begin
      fail($sformatf("%s: response %h with %0d words, expected %h with %0d", what, response[0],
                     response.size() - 1, header, words));
      return 0;
    end
    return 1;
  endfunction

  task automatic cfg_packet(logic [31:0] header, logic [31:0] data [$], output logic [31:0] response [$],
                            output bit ok);
    cfg_send(header, data);
    cfg_receive(response, ok);
  endtask

  function automatic void shadow_reset();
    for (int a = 0; a < REG_COUNT; a++) register_shadow[a] = reg_reset_value(a);
  endfunction

  function automatic void shadow_write(int address, logic [31:0] value);
    if (address < REG_COUNT) register_shadow[address] = value & reg_mask(address);
  endfunction

  task automatic reg_write(int address, logic [31:0] values [$]);
    logic [31:0] response [$];
    bit ok;
    cfg_packet(make_header(OP_WRITE, values.size(), address), values, response, ok);
    if (!ok) return;
    if (check_response(response, make_response(OP_WRITE, ST_OK, 0, address), 0,
                       $sformatf("write of %0d at 0x%02h", values.size(), address))) begin
      foreach (values[i]) shadow_write(address + i, values[i]);
    end
  endtask

  task automatic reg_write1(int address, logic [31:0] value);
    reg_write(address, {value});
  endtask

  task automatic reg_read(int address, int count, output logic [31:0] values [$]);
    logic [31:0] response [$];
    bit ok;
    values = {};
    cfg_packet(make_header(OP_READ, count, address), no_data, response, ok);
    if (!ok) return;
    if (check_response(response, make_response(OP_READ, ST_OK, count, address), count,
                       $sformatf("read of %0d at 0x%02h", count, address))) begin
      for (int i = 1; i < response.size(); i++) values.push_back(response[i]);
    end
  endtask

  task automatic reg_read1(int address, output logic [31:0] value);
    logic [31:0] values [$];
    reg_read(address, 1, values);
    value = values.size() > 0 ? values[0] : 32'hDEAD_BEEF;
  endtask

  task automatic read_status(output int locked, output int frozen, output int div2_reset, output int pointer);
    logic [31:0] value;
    reg_read1(REG_STATUS, value);
    locked = int'(value[0]);
    frozen = int'(value[1]);
    div2_reset = int'(value[2]);
    pointer = int'(value[15:8]);
    if ((value & ~32'h0000_FF07) != 0) fail($sformatf("STATUS %h has unused bits set", value));
  endtask

  task automatic snap_read(int index, output logic [255:0] snapshot);
    logic [31:0] response [$];
    bit ok;
    snapshot = '0;
    cfg_packet(make_header(OP_SNAP_READ, 0, index), no_data, response, ok);
    if (!ok) return;
    if (check_response(response, make_response(OP_SNAP_READ, ST_OK, 8, index), 8,
                       $sformatf("snapshot read of %0d", index))) begin
      for (int w = 0; w < 8; w++) snapshot[32 * w +: 32] = response[w + 1];
    end
  endtask

  task automatic snap_restore(int index);
    logic [31:0] response [$];
    bit ok;
    cfg_packet(make_header(OP_RESTORE, 0, index), no_data, response, ok);
    if (ok) void'(check_response(response, make_response(OP_RESTORE, ST_OK, 0, index), 0,
                                 $sformatf("restore of %0d", index)));
  endtask

  task automatic history_resume();
    logic [31:0] response [$];
    bit ok;
    cfg_packet(make_header(OP_RESUME, 0, 0), no_data, response, ok);
    if (ok) void'(check_response(response, make_response(OP_RESUME, ST_OK, 0, 0), 0, "history resume"));
  endtask

  task automatic expect_snapshot(int index, logic [255:0] expected, logic [255:0] mask, string what);
    logic [255:0] snapshot;
    snap_read(index, snapshot);
    if ((snapshot & mask) !== (expected & mask)) begin
      fail($sformatf("%s: snapshot %0d is %h, expected %h", what, index, snapshot, expected));
    end
  endtask

  task automatic compare_registers(string what, bit check_status, logic [31:0] status, logic [31:0] phase);
    logic [31:0] values [$];
    reg_read(0, REG_COUNT, values);
    if (values.size() != REG_COUNT) return;
    for (int a = 0; a < REG_COUNT; a++) begin
      logic [31:0] expected = register_shadow[a];
      if (a == REG_STATUS || a == REG_PHASE) begin
        if (!check_status) continue;
        expected = a == REG_STATUS ? status : phase;
      end
      if (values[a] !== expected) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, a,
                                                 values[a], expected));
    end
  endtask

  task automatic wait_cfg_ready(int timeout_cycles, string what);
    int waited = 0;
    while (cfg_in_ready !== 1'b1) begin
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: cfg_in_ready not 1 within %0d clk_core cycles", what, timeout_cycles));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_locked(int want, int timeout_cycles, string what);
    int locked, frozen, div2_reset, pointer;
    longint start = core_edge;
    forever begin
      read_status(locked, frozen, div2_reset, pointer);
      if (locked == want) return;
      if (core_edge - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS locked stays %0d", what, locked));
        return;
      end
      wait_core(8);
    end
  endtask

  // resets

  longint restart_edges = -1;

  task automatic watch_restart();
    longint release_edge = core_edge;
    @(posedge cfg_clk);
    #(period_ns / 2.0);
    if (restart_edges < 0) begin
      restart_edges = div4_edge - release_edge;
    end else if (div4_edge - release_edge != restart_edges) begin
      fail($sformatf("cfg_clk restarted %0d edges after the core reset, %0d before",
                     div4_edge - release_edge, restart_edges));
    end
  endtask

  event restart_seen;

  // started from an event, since a fork inside a forked branch does not build here
  always @(restart_seen) begin
    watch_restart();
  end

  task automatic pulse_resets(bit core, bit div2, bit div4, real core_ns, real div2_ns, real div4_ns);
    if (core) rst_core_n = 0;
    if (div2) rst_div2_n = 0;
    if (div4) rst_div4_n = 0;
    if (core || div4) begin
      cfg_flush();
      shadow_reset();
      quiet_in_ready++;
      quiet_out_valid++;
    end
    if (core) begin
      quiet_dec++;
      fork
        begin
          #(1.5 * period_ns);
          cfg_clk_stopped++;
          #(core_ns - 1.5 * period_ns);
          cfg_clk_stopped--;
        end
      join_none
    end
    if (div2 && !core && !div4) begin
      fork
        begin
          #(12.5 * period_ns);
          quiet_in_ready++;
          #(div2_ns - 4.5 * period_ns);
          quiet_in_ready--;
        end
      join_none
    end
    #0.001;
    check_quiet();

    // releases in time order; a fork here does not build with split functions
    begin
      real release_ns [3];
      bit  pending [3];
      real elapsed;
      int  next;

      pending[0] = core;
      release_ns[0] = core_ns;
      pending[1] = div2;
      release_ns[1] = div2_ns;
      pending[2] = div4 || core;
      release_ns[2] = (div4 && div4_ns > core_ns) ? div4_ns : core_ns;
      elapsed = 0.001;
      for (int n = 0; n < 3; n++) begin
        next = -1;
        for (int m = 0; m < 3; m++) begin
          if (pending[m] && (next < 0 || release_ns[m] < release_ns[next])) next = m;
        end
        if (next >= 0) begin
          #(release_ns[next] - elapsed);
          elapsed = release_ns[next];
          pending[next] = 0;
          case (next)
            0: begin
              rst_core_n = 1;
              quiet_dec--;
              -> restart_seen;
            end
            1: rst_div2_n = 1;
            default: begin
              if (div4) rst_div4_n = 1;
              quiet_in_ready--;
              quiet_out_valid--;
            end
          endcase
        end
      end
    end
  endtask

  task automatic reset_all();
    coef_set_t identity;
    identity_taps(identity);
    check_level = 0;
    traffic = TRAFFIC_IDLE;
    pulse_resets(1, 1, 1, 12 * period_ns, 16 * period_ns, 16 * period_ns);
    cfg_backpressure = 0;
    cfg_gaps = 0;
    ref_set(identity, 0);
    wait_cfg_ready(400, "reset");
  endtask

  // common steps

  // a short stream of noise words checked against the identity taps at phase theta
  task automatic checked_noise(int theta, int level_after);
    coef_set_t identity;
    identity_taps(identity);
    ref_set(identity, theta);
    gap_percent = 0;
    check_level = 2;
    traffic = TRAFFIC_NOISE;
    wait_core(40);
    traffic = TRAFFIC_IDLE;
    wait_core(12);
    check_level = level_after;
  endtask

  function automatic void near_identity_taps(int spread, output coef_set_t in_use, output logic [31:0] engine [$]);
    identity_taps(in_use);
    engine = {};
    foreach (in_use[i]) begin
      int value;
      in_use[i] += $urandom_range(2 * spread) - spread;
      value = in_use[i] * 256 + $urandom_range(255);
      engine.push_back(32'(value) & 32'h0003_FFFF);
    end
  endfunction

  task automatic load_taps(logic [31:0] engine [$]);
    reg_write(REG_TAP0, engine);
    reg_write1(REG_TAP_LOAD, 1);
  endtask

  task automatic switch_taps(coef_set_t taps, int theta, int settle_cycles);
    ref_transition(taps, theta);
    wait_core(settle_cycles);
    ref_commit();
  endtask

  function automatic int ring_distance(int from, int to);
    return (to - from) & 255;
  endfunction

  task automatic read_phase(output int theta);
    logic [31:0] value;
    reg_read1(REG_PHASE, value);
    theta = int'(value[15:0]);
    if (value[31:16] != 0) fail($sformatf("PHASE %h has unused bits set", value));
  endtask

  function automatic void check_register_file(logic [31:0] values [$], string what);
    if (values.size() != REG_COUNT) return;
    for (int a = 0; a < REG_COUNT; a++) begin
      if (a == REG_STATUS || a == REG_PHASE) continue;
      if (values[a] !== register_shadow[a]) begin
        fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, a, values[a], register_shadow[a]));
      end
    end
  endfunction

  function automatic void check_field(string what, int value, int expected);
    if (value != expected) fail($sformatf("%s is %0d, expected %0d", what, value, expected));
  endfunction

  // model cases

  task automatic load_case(string name, output bit ok);
    string folder = {"tests/cases/", name, "/"};
    string files [3] = '{"config.hex", "stimulus.hex", "expected.hex"};
    int handle;
    ok = 0;
    foreach (files[i]) begin
      handle = $fopen({folder, files[i]}, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s%s is missing", folder, files[i]));
        return;
      end
      $fclose(handle);
    end
    for (int i = 0; i < CASE_WORDS_MAX; i++) begin
      case_stimulus[i] = '0;
      case_expected[i] = '0;
    end
    for (int i = 0; i < 256; i++) case_config[i] = '1;
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "stimulus.hex"}, case_stimulus);
    $readmemh({folder, "expected.hex"}, case_expected);

    // register writes during the stream, for the cases that have them
    for (int i = 0; i < 32; i++) case_writes[i] = '1;
    handle = $fopen({folder, "writes.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "writes.hex"}, case_writes);
    end
    case_words = -1;
    for (int i = 0; i < CASE_WORDS_MAX; i++) begin
      if (case_stimulus[i][387]) begin
        case_words = i;
        break;
      end
    end
    if (case_words <= 0) begin
      fail($sformatf("case %s has no end line within %0d words", name, CASE_WORDS_MAX));
      return;
    end
    ok = 1;
  endtask

  // The header goes ahead, and the data word is offered after the clk_div4 edge before word k,
  // so that the write takes effect at the edge of word k as in the model.
  task automatic case_write(logic [63:0] entry);
    longint word_number = longint'(entry[63:48]);
    longint edge_number = case_base + word_number;
    int address = int'(entry[47:32]);
    logic [31:0] response [$];
    longint accepted;
    bit ok;
    if (word_number % 4 != 0 || edge_number - 32 < core_edge) begin
      fail($sformatf("case write at word %0d can't be made from edge %0d", word_number, core_edge));
      return;
    end
    wait_edge(edge_number - 32);
    accepted = tx_accepted;
    cfg_send(make_header(OP_WRITE, 1, address), no_data);
    wait_edge(edge_number - 3);
    if (tx_accepted != accepted + 1) begin
      fail($sformatf("header of the case write at word %0d not taken by edge %0d", word_number, core_edge));
      return;
    end
    tx_queue.push_back({1'b0, entry[31:0]});
    cfg_drive_now();
    cfg_receive(response, ok);
    if (!ok || !check_response(response, make_response(OP_WRITE, ST_OK, 0, address), 0,
                               $sformatf("case write at word %0d", word_number))) return;
    if (accept_edge != edge_number) begin
      fail($sformatf("case write for word %0d taken at edge %0d, word %0d", word_number, accept_edge,
                     accept_edge - case_base));
    end
    shadow_write(address, entry[31:0]);
  endtask

  task automatic run_case(string name, bit print_figure);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    reset_all();
    for (int i = 0; i < 256 && case_config[i] !== 48'hFFFF_FFFF_FFFF; i++) begin
      reg_write1(int'(case_config[i][47:32]), case_config[i][31:0]);
    end
    wait_core(64);

    // word 0 is captured at a clk_div4 edge
    @(posedge cfg_clk);
    #(period_ns * 0.6);
    case_base = div4_edge + 8;
    case_symbols_out = 0;
    case_active = 1;
    traffic = TRAFFIC_CASE;
    for (int i = 0; i < 32 && case_writes[i] !== '1; i++) case_write(case_writes[i]);
    wait_edge(case_base + case_words + 11);
    traffic = TRAFFIC_IDLE;
    case_active = 0;
    $display("case %s: %0d words, %0d decision symbols", name, case_words, case_symbols_out);
    if (print_figure) begin
      $display("FIGURE symbols_per_core_cycle %0.2f", real'(case_symbols_out) / real'(case_words));
    end
  endtask

  // update loop latency

  function automatic real expected_latency(longint word_number, bit interval_two);
    real cycles = word_number % 2 == 1 ? 4.5 : 5.0;
    if (interval_two && word_number % 4 < 2) cycles += 1.0;
    return cycles;
  endfunction

  task automatic latency_probe(int rule, bit interval_two, int offset, output real cycles);
    longint start;
    cycles = 99.0;
    reset_all();
    reg_write(REG_CONTROL, {32'(CTRL_ADAPT | (interval_two ? CTRL_INTERVAL2 : 0) | rule << 4), 32'd0, 32'd123});
    wait_core(64);
    @(posedge cfg_clk);
    #(period_ns * 0.6);
    start = div4_edge;
    probe_error_edge = start + 40 + (rule >> 1) + offset;
    probe_r0 = rule & 1;
    probe_first_change = -1;
    probe_active = 1;
    check_level = 2;
    traffic = TRAFFIC_PROBE;
    wait_edge(probe_error_edge + 50);
    traffic = TRAFFIC_IDLE;
    check_level = 0;
    wait_core(12);
    probe_active = 0;
    if (probe_first_change < 0) begin
      fail($sformatf("probe rule %0d interval %0d: no decision changed after the error word", rule,
                     interval_two ? 2 : 1));
      return;
    end
    cycles = real'(probe_first_change - probe_error_edge - 9) / 2.0;
    if (cycles != expected_latency(probe_error_edge - start, interval_two)) begin
      fail($sformatf("probe rule %0d interval %0d word %0d: latency %0.1f, specified %0.1f", rule,
                     interval_two ? 2 : 1, probe_error_edge - start, cycles,
                     expected_latency(probe_error_edge - start, interval_two)));
    end
  endtask

  task automatic run_latency();
    real worst = 0.0;
    real cycles;
    logic [383:0] error_pattern;
    bit ok;
    for (int s = 0; s < 64; s++) error_pattern[6 * s +: 6] = 6'd31;

    // model cases, bit-exact, with the error word of the slow phase
    for (int rule = 0; rule < 4; rule++) begin
      for (int interval = 1; interval <= 2; interval++) begin
        string name = $sformatf("latency_r%0d_i%0d", rule, interval);
        load_case(name, ok);
        if (!ok) continue;
        latency_error_word = -1;
        for (int k = 0; k < case_words; k++) begin
          if (case_stimulus[k][383:0] == error_pattern) begin
            latency_error_word = k;
            break;
          end
        end
        if (latency_error_word < 0) begin
          fail($sformatf("%s has no error word", name));
          continue;
        end
        latency_first_flip = -1;
        run_case(name, 0);
        if (latency_first_flip < 0) begin
          fail($sformatf("%s: no decision flipped", name));
          continue;
        end
        cycles = real'(latency_first_flip - latency_error_word - 9) / 2.0;
        $display("latency %s: error word %0d, first flip %0d, %0.1f clk_div2 cycles", name,
                 latency_error_word, latency_first_flip, cycles);
        if (cycles != expected_latency(latency_error_word, interval == 2)) begin
          fail($sformatf("%s: latency %0.1f, specified %0.1f", name, cycles,
                         expected_latency(latency_error_word, interval == 2)));
        end
        if (cycles > worst) worst = cycles;
      end
    end
    latency_error_word = -1;

    // own probes at every word phase of the interval
    for (int interval = 1; interval <= 2; interval++) begin
      for (int rule = 0; rule < 4; rule++) begin
        for (int offset = 0; offset <= 2; offset += 2) begin
          latency_probe(rule, interval == 2, offset, cycles);
          $display("latency probe rule %0d interval %0d offset %0d: %0.1f clk_div2 cycles", rule, interval,
                   offset, cycles);
          if (cycles > worst) worst = cycles;
        end
      end
    end

    $display("FIGURE update_latency_div2_cycles %0.1f", worst);
    if (worst > 8.0) fail($sformatf("update loop latency %0.1f clk_div2 cycles is over 8", worst));
  endtask

  // configuration packets and registers

  task automatic expect_status(logic [31:0] header, logic [31:0] data [$], int status, string what);
    logic [31:0] response [$];
    bit ok;
    cfg_packet(header, data, response, ok);
    if (ok) void'(check_response(response, make_response(int'(header[31:28]), status, 0, int'(header[15:0])), 0,
                                 what));
  endtask

  task automatic check_framing(string what);
    logic [31:0] value;
    reg_read1(REG_STEP, value);
    if (value !== register_shadow[REG_STEP]) fail($sformatf("%s: STEP reads %h afterwards", what, value));
  endtask

  function automatic void random_values(int count, output logic [31:0] values [$]);
    values = {};
    repeat (count) values.push_back($urandom);
  endfunction

  task automatic run_config();
    logic [31:0] values [$];
    logic [31:0] value;
    logic [31:0] response [$];
    logic [255:0] snapshot;
    int theta;
    int index;
    bit ok;

    // reset values, as one block and one at a time
    compare_registers("reset values", 1, 0, 0);
    for (int a = 0; a < REG_COUNT; a++) begin
      reg_read1(a, value);
      if (value !== register_shadow[a]) fail($sformatf("register 0x%02h reads %h after reset", a, value));
    end

    // read-back with every bit written
    random_values(8, values);
    reg_write(REG_CONTROL, values);
    random_values(NUM_COEFS, values);
    reg_write(REG_TAP0, values);
    random_values(2, values);
    reg_write(REG_STATUS, values);
    random_values(5, values);
    reg_write('h0B, values);
    compare_registers("read-back", 1, 0, 0);
    for (int a = 0; a < REG_COUNT; a++) begin
      if (a == REG_TAP_LOAD) continue;
      reg_write1(a, $urandom);
      reg_read1(a, value);
      if (a == REG_STATUS || a == REG_PHASE) begin
        if (value !== 0) fail($sformatf("read-only register 0x%02h reads %h after a write", a, value));
      end else if (value !== register_shadow[a]) begin
        fail($sformatf("register 0x%02h reads %h after a write, expected %h", a, value, register_shadow[a]));
      end
    end
    random_values(REG_COUNT, values);
    reg_write(0, values);
    compare_registers("full-range write", 1, 0, 0);

    // unknown opcodes
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= OP_WRITE && opcode <= OP_RESUME) continue;
      expect_status(make_header(opcode, $urandom_range(255), $urandom_range(16'hFFFF)), no_data, ST_UNKNOWN,
                    $sformatf("opcode %0d", opcode));
    end
    expect_status(make_header(9, 3, 2, 5), no_data, ST_UNKNOWN, "unknown opcode with reserved bits");
    check_framing("unknown opcodes");

    // malformed headers
    random_values(3, values);
    expect_status(make_header(OP_WRITE, 3, REG_STEP, 8), values, ST_MALFORMED, "write with reserved bits");
    expect_status(make_header(OP_WRITE, 0, REG_STEP, 1), no_data, ST_MALFORMED, "write with reserved bits and count 0");
    expect_status(make_header(OP_READ, 2, REG_STEP, 4), no_data, ST_MALFORMED, "read with reserved bits");
    expect_status(make_header(OP_READ, 60, 'h20, 2), no_data, ST_MALFORMED, "read with reserved bits past 0x27");
    expect_status(make_header(OP_SNAP_READ, 1, 5), no_data, ST_MALFORMED, "snapshot read with a count");
    expect_status(make_header(OP_SNAP_READ, 0, 5, 15), no_data, ST_MALFORMED, "snapshot read with reserved bits");
    expect_status(make_header(OP_SNAP_READ, 200, 300), no_data, ST_MALFORMED, "snapshot read with a count past 255");
    expect_status(make_header(OP_RESTORE, 255, 5), no_data, ST_MALFORMED, "restore with a count");
    expect_status(make_header(OP_RESTORE, 0, 5, 2), no_data, ST_MALFORMED, "restore with reserved bits");
    expect_status(make_header(OP_RESUME, 7, 0), no_data, ST_MALFORMED, "resume with a count");
    expect_status(make_header(OP_RESUME, 0, 0, 4), no_data, ST_MALFORMED, "resume with reserved bits");
    compare_registers("after malformed packets", 1, 0, 0);

    // counts and addresses out of range
    expect_status(make_header(OP_WRITE, 0, REG_STEP), no_data, ST_RANGE, "write of count 0");
    expect_status(make_header(OP_READ, 0, REG_STEP), no_data, ST_RANGE, "read of count 0");
    random_values(3, values);
    expect_status(make_header(OP_WRITE, 3, 'h26), values, ST_RANGE, "write from 0x26 of 3");
    random_values(1, values);
    expect_status(make_header(OP_WRITE, 1, REG_COUNT), values, ST_RANGE, "write at 0x28");
    expect_status(make_header(OP_WRITE, 1, 16'hFFFF), values, ST_RANGE, "write at 0xFFFF");
    random_values(255, values);
    expect_status(make_header(OP_WRITE, 255, 0), values, ST_RANGE, "write of 255 words");
    random_values(REG_COUNT + 1, values);
    expect_status(make_header(OP_WRITE, REG_COUNT + 1, 0), values, ST_RANGE, "write of 41 words");
    expect_status(make_header(OP_READ, 2, REG_LAST), no_data, ST_RANGE, "read from 0x27 of 2");
    expect_status(make_header(OP_READ, REG_COUNT + 1, 0), no_data, ST_RANGE, "read of 41");
    expect_status(make_header(OP_READ, 1, 'h100), no_data, ST_RANGE, "read at 0x100");
    expect_status(make_header(OP_SNAP_READ, 0, 256), no_data, ST_RANGE, "snapshot read of 256");
    expect_status(make_header(OP_SNAP_READ, 0, 16'hFFFF), no_data, ST_RANGE, "snapshot read of 65535");
    expect_status(make_header(OP_RESTORE, 0, 256), no_data, ST_RANGE, "restore of 256");
    compare_registers("after out-of-range packets", 1, 0, 0);
    reg_read(REG_LAST, 1, values);
    reg_read(0, REG_COUNT, values);

    // snapshot opcodes; a restore sets theta to the stored phase
    reg_write1(REG_CONTROL, 0);
    snap_read(0, snapshot);
    snap_read(255, snapshot);
    index = $urandom_range(255);
    snap_read(index, snapshot);
    snap_restore(index);
    wait_core(40);
    read_phase(theta);
    check_field("PHASE after a restore", theta, int'(snapshot[255:240]));
    history_resume();

    // several packets queued at once, with gaps and back-pressure
    cfg_backpressure = 1;
    cfg_gaps = 1;
    for (int round = 0; round < 6; round++) begin
      logic [31:0] written [$];
      random_values(2, written);
      cfg_send(make_header(OP_WRITE, 2, REG_LOCK_THRESH), written);
      cfg_send(make_header(OP_READ, REG_COUNT, 0), no_data);
      index = $urandom_range(255);
      cfg_send(make_header(OP_SNAP_READ, 0, index), no_data);
      cfg_send(make_header(12, 0, round), no_data);
      random_values(1, values);
      cfg_send(make_header(OP_WRITE, 1, REG_STEP), values);

      cfg_receive(response, ok);
      if (ok && check_response(response, make_response(OP_WRITE, ST_OK, 0, REG_LOCK_THRESH), 0, "queued write")) begin
        shadow_write(REG_LOCK_THRESH, written[0]);
        shadow_write(REG_LOCK_WINDOW, written[1]);
      end
      cfg_receive(response, ok);
      if (ok && check_response(response, make_response(OP_READ, ST_OK, REG_COUNT, 0), REG_COUNT, "queued read")) begin
        void'(response.pop_front());
        check_register_file(response, "queued read");
        check_field("queued STATUS", int'(response[REG_STATUS]), 0);
        check_field("queued PHASE", int'(response[REG_PHASE]), theta);
      end
      cfg_receive(response, ok);
      if (ok) void'(check_response(response, make_response(OP_SNAP_READ, ST_OK, 8, index), 8, "queued snapshot read"));
      cfg_receive(response, ok);
      if (ok) void'(check_response(response, make_response(12, ST_UNKNOWN, 0, round), 0, "queued unknown opcode"));
      cfg_receive(response, ok);
      if (ok && check_response(response, make_response(OP_WRITE, ST_OK, 0, REG_STEP), 0, "queued STEP write")) begin
        shadow_write(REG_STEP, values[0]);
      end
    end

    // a long read held by back-pressure, then one at full rate
    for (int round = 0; round < 3; round++) begin
      reg_read(REG_TAP0, NUM_COEFS, values);
      for (int i = 0; i < values.size(); i++) begin
        if (values[i] !== register_shadow[REG_TAP0 + i]) fail($sformatf("TAP%0d reads %h under back-pressure", i, values[i]));
      end
    end
    cfg_backpressure = 0;
    cfg_gaps = 0;
    compare_registers("end of run", 1, 0, theta);
  endtask

  // history

  task automatic run_history();
    coef_set_t identity;
    coef_set_t taps_b;
    logic [31:0] engine_b [$];
    logic [255:0] mask_taps;
    logic [31:0] response [$];
    int locked, frozen, div2_reset, pointer, pointer_2;
    int identity_index, b_index, frozen_pointer;
    int theta, theta_2;
    longint edge_1;
    real cycles;
    bit ok;
    int indexes [6];

    identity_taps(identity);
    mask_taps = '1;
    mask_taps[255:240] = '0;

    // lock with clean traffic; at full scale the error is exactly 0, so adaptation and tracking stay at rest
    reg_write(REG_STEP, {32'd4, 32'd123});
    reg_write(REG_LOCK_THRESH, {32'd8, 32'd16, 32'd3});
    reg_write1(REG_CONTROL, CTRL_ADAPT | CTRL_TRACK);
    clean_amp = 31;
    traffic = TRAFFIC_CLEAN;
    check_level = 2;
    wait_locked(1, 400, "clean traffic");
    read_status(locked, frozen, div2_reset, pointer);
    check_field("frozen while locked", frozen, 0);

    // ring pointer advances once every 2^S clk_div4 cycles
    edge_1 = core_edge;
    wait_core(4 * 64);
    read_status(locked, frozen, div2_reset, pointer_2);
    cycles = real'(core_edge - edge_1) / 4.0 / 8.0;
    if (ring_distance(pointer, pointer_2) < cycles - 1.2 || ring_distance(pointer, pointer_2) > cycles + 1.2) begin
      fail($sformatf("pointer moved %0d in %0.1f snapshot intervals of 8", ring_distance(pointer, pointer_2), cycles));
    end
    reg_write1(REG_SNAP_INTERVAL, 0);
    read_status(locked, frozen, div2_reset, pointer);
    edge_1 = core_edge;
    wait_core(4 * 40);
    read_status(locked, frozen, div2_reset, pointer_2);
    cycles = real'(core_edge - edge_1) / 4.0;
    if (ring_distance(pointer, pointer_2) < cycles - 1.2 || ring_distance(pointer, pointer_2) > cycles + 1.2) begin
      fail($sformatf("pointer moved %0d in %0.1f clk_div4 cycles at S = 0", ring_distance(pointer, pointer_2), cycles));
    end
    identity_index = (pointer_2 - 1) & 255;
    expect_snapshot(identity_index, snapshot_of(identity, 0), '1, "newest while locked");
    expect_snapshot((pointer_2 - 20) & 255, snapshot_of(identity, 0), '1, "older while locked");

    // loss of lock freezes the ring
    reg_write1(REG_CONTROL, CTRL_TRACK);
    check_level = 1;
    traffic = TRAFFIC_NOISE;
    wait_locked(0, 400, "noise");
    read_status(locked, frozen, div2_reset, frozen_pointer);
    check_field("frozen after loss of lock", frozen, 1);
    wait_core(4 * 30);
    read_status(locked, frozen, div2_reset, pointer);
    check_field("pointer while frozen", pointer, frozen_pointer);
    check_field("frozen", frozen, 1);
    reg_write1(REG_CONTROL, 0);
    wait_core(20);
    read_phase(theta);
    wait_core(40);
    read_phase(theta_2);
    check_field("PHASE with tracking off", theta_2, theta);

    // readout while frozen
    expect_snapshot(identity_index, snapshot_of(identity, 0), '1, "identity while frozen");
    expect_snapshot((frozen_pointer - 1) & 255, snapshot_of(identity, 0), mask_taps, "newest while frozen");

    // resume, then a direct load, whose upper 10 bits reach the snapshots
    reg_write1(REG_LOCK_THRESH, 16'hFFFF);
    ref_set(identity, theta);
    check_level = 2;
    history_resume();
    read_status(locked, frozen, div2_reset, pointer);
    check_field("frozen after resume", frozen, 0);
    wait_locked(1, 400, "after resume");
    near_identity_taps(40, taps_b, engine_b);
    load_taps(engine_b);
    switch_taps(taps_b, theta, 60);
    wait_core(4 * 8);
    read_status(locked, frozen, div2_reset, pointer);
    b_index = (pointer - 1) & 255;
    expect_snapshot(b_index, snapshot_of(taps_b, theta), '1, "after a direct load");

    // restore the identity, then the loaded set
    ref_transition(identity, 0);
    snap_restore(identity_index);
    wait_core(40);
    ref_commit();
    read_phase(theta_2);
    check_field("PHASE after restoring the identity", theta_2, 0);
    wait_core(4 * 8);
    read_status(locked, frozen, div2_reset, pointer);
    check_field("frozen after a restore", frozen, 0);
    expect_snapshot((pointer - 1) & 255, snapshot_of(identity, 0), '1, "after restoring the identity");
    ref_transition(taps_b, theta);
    snap_restore(b_index);
    wait_core(40);
    ref_commit();
    read_phase(theta_2);
    check_field("PHASE after restoring the loaded set", theta_2, theta);
    wait_core(4 * 8);

    // snapshot reads and a restore meet the snapshot due in every clk_div4 cycle
    read_status(locked, frozen, div2_reset, pointer);
    edge_1 = core_edge;
    indexes = '{(pointer - 1) & 255, identity_index, b_index, (pointer - 2) & 255, (pointer - 1) & 255, b_index};
    foreach (indexes[i]) begin
      cfg_send(make_header(OP_SNAP_READ, 0, indexes[i]), no_data);
      if (i == 2) cfg_send(make_header(OP_RESTORE, 0, b_index), no_data);
    end
    foreach (indexes[i]) begin
      logic [255:0] snapshot;
      logic [255:0] expected;
      cfg_receive(response, ok);
      if (!ok || !check_response(response, make_response(OP_SNAP_READ, ST_OK, 8, indexes[i]), 8, "burst read")) continue;
      for (int w = 0; w < 8; w++) snapshot[32 * w +: 32] = response[w + 1];
      expected = indexes[i] == identity_index ? snapshot_of(identity, 0) : snapshot_of(taps_b, theta);
      if (snapshot !== expected) fail($sformatf("burst read of %0d gives %h, expected %h", indexes[i], snapshot, expected));
      if (i == 2) begin
        cfg_receive(response, ok);
        if (ok) void'(check_response(response, make_response(OP_RESTORE, ST_OK, 0, b_index), 0, "burst restore"));
      end
    end
    read_status(locked, frozen, div2_reset, pointer_2);
    cycles = real'(core_edge - edge_1) / 4.0;
    if (ring_distance(pointer, pointer_2) < cycles - 9.0 || ring_distance(pointer, pointer_2) > cycles + 1.2) begin
      fail($sformatf("pointer moved %0d in %0.1f clk_div4 cycles of snapshot accesses", ring_distance(pointer, pointer_2), cycles));
    end
    for (int back = 1; back <= 4; back++) begin
      expect_snapshot((pointer_2 - back) & 255, snapshot_of(taps_b, theta), '1, "written during the burst");
    end
    read_phase(theta_2);
    check_field("PHASE at the end", theta_2, theta);
    traffic = TRAFFIC_IDLE;
    wait_core(16);
    check_level = 0;
  endtask

  // restore and direct load against gradients in flight

  task automatic run_restore_load();
    coef_set_t identity;
    int locked, frozen, div2_reset, pointer;
    int identity_index;
    identity_taps(identity);

    reg_write(REG_STEP, {32'd0, 32'd123});
    reg_write(REG_LOCK_THRESH, {32'hFFFF, 32'd4, 32'd0});
    clean_amp = 31;
    traffic = TRAFFIC_CLEAN;
    check_level = 2;
    wait_locked(1, 400, "clean traffic");
    wait_core(16);

    for (int interval = 1; interval <= 2; interval++) begin
      for (int rule = 0; rule < 4; rule++) begin
        for (int restore = 0; restore < 2; restore++) begin
          for (int toggle = 0; toggle < 2; toggle++) begin
            int control = (interval == 2 ? CTRL_INTERVAL2 : 0) | rule << 4;
            string what = $sformatf("%s at interval %0d rule %0d%s", restore ? "restore" : "tap load", interval, rule,
                                    toggle ? " with adaptation off and on" : "");
            read_status(locked, frozen, div2_reset, pointer);
            identity_index = (pointer - 1) & 255;

            // drive the taps away, then offer clean words to the old taps
            check_level = 1;
            reg_write1(REG_CONTROL, CTRL_ADAPT | control);
            traffic = TRAFFIC_NOISE;
            wait_core(48);
            traffic = TRAFFIC_CLEAN;
            if (toggle) reg_write1(REG_CONTROL, control);
            if (restore) snap_restore(identity_index);
            else reg_write1(REG_TAP_LOAD, 1);
            if (toggle) reg_write1(REG_CONTROL, CTRL_ADAPT | control);

            // clean words meet the loaded identity with zero error, so the taps must stay exact
            wait_core(60);
            ref_set(identity, 0);
            check_level = 2;
            wait_core(4 * 16);
            read_status(locked, frozen, div2_reset, pointer);
            expect_snapshot((pointer - 1) & 255, snapshot_of(identity, 0), '1, what);
          end
        end
      end
    end
    traffic = TRAFFIC_IDLE;
    wait_core(16);
    check_level = 0;
  endtask

  // clk_div2 reset during locked traffic

  task automatic run_div2_reset();
    coef_set_t identity;
    coef_set_t taps_b;
    coef_set_t taps_c;
    logic [31:0] engine_b [$];
    logic [31:0] engine_c [$];
    logic [31:0] response [$];
    int locked, frozen, div2_reset, pointer, pointer_2;
    int newer;
    longint release_edge;
    longint accepted;
    longint load_count;
    longint fall_count;
    bit ok;
    identity_taps(identity);

    reg_write(REG_LOCK_THRESH, {32'd8, 32'd64, 32'd0});
    near_identity_taps(6, taps_b, engine_b);
    load_taps(engine_b);
    clean_amp = 16;
    traffic = TRAFFIC_CLEAN;
    check_level = 2;
    switch_taps(taps_b, 0, 60);
    wait_locked(1, 600, "clean traffic");
    wait_core(4 * 8);
    read_status(locked, frozen, div2_reset, pointer);
    expect_snapshot((pointer - 1) & 255, snapshot_of(taps_b, 0), '1, "before the reset");

    // a second tap set marks the clk_div4 edge from which the snapshots hold it
    do near_identity_taps(6, taps_c, engine_c);
    while (snapshot_of(taps_c, 0) === snapshot_of(taps_b, 0));
    reg_write(REG_TAP0, engine_c);
    ref_transition(taps_c, 0);
    accepted = tx_accepted;
    cfg_send(make_header(OP_WRITE, 1, REG_TAP_LOAD), {32'd1});
    while (tx_accepted < accepted + 2) @(negedge clk_core);
    load_count = accept_count;
    cfg_receive(response, ok);
    if (ok) void'(check_response(response, make_response(OP_WRITE, ST_OK, 0, REG_TAP_LOAD), 0, "TAP_LOAD"));
    if (div4_count > load_count + 8) fail("TAP_LOAD response later than 8 clk_div4 cycles");
    while (div4_count < load_count + 8) @(negedge clk_core);
    ref_commit();

    // rst_div2_n falls half a clk_core cycle after a clk_div4 edge
    ref_transition(identity, 0);
    fall_count = div4_count;
    pulse_resets(0, 1, 0, 0.0, 96 * period_ns, 0.0);
    release_edge = core_edge;
    wait_cfg_ready(100, "rst_div2_n");
    read_status(locked, frozen, div2_reset, pointer_2);
    check_field("locked after rst_div2_n", locked, 0);
    check_field("frozen after rst_div2_n", frozen, 1);
    check_field("STATUS bit 2 after rst_div2_n", div2_reset, 0);

    // One snapshot is due at every clk_div4 edge. The engine takes the load at the edge after the
    // one that accepted it, and the first snapshot with the new set follows one edge later. The
    // request is synchronized at the two edges after the fall, the freeze request is registered at
    // the third, and the fourth is the last to write.
    newer = int'(fall_count - load_count) + 3;
    $display("%0d snapshots expected between the tap load and the freeze", newer);
    expect_snapshot((pointer_2 - 1) & 255, snapshot_of(taps_c, 0), '1, "newest after rst_div2_n");
    expect_snapshot((pointer_2 - newer) & 255, snapshot_of(taps_c, 0), '1, "first after the tap load");
    expect_snapshot((pointer_2 - newer - 1) & 255, snapshot_of(taps_b, 0), '1, "last before the tap load");
    wait_core(20);
    ref_commit();

    // lock comes back after one full window of 64 words counted after the reset
    forever begin
      read_status(locked, frozen, div2_reset, pointer);
      if (locked) begin
        if (core_edge - release_edge < 64) fail($sformatf("lock declared %0d clk_core cycles after rst_div2_n",
                                                          core_edge - release_edge));
        break;
      end
      if (core_edge - release_edge > 600) begin
        fail("lock not declared again after rst_div2_n");
        break;
      end
    end
    $display("lock declared again %0d clk_core cycles after rst_div2_n", core_edge - release_edge);
    check_field("frozen after relock", frozen, 1);
    check_field("pointer after relock", pointer, pointer_2);

    history_resume();
    wait_core(4 * 8);
    read_status(locked, frozen, div2_reset, pointer);
    check_field("frozen after resume", frozen, 0);
    if (ring_distance(pointer_2, pointer) < 4) fail("no snapshots after the resume");
    expect_snapshot((pointer - 1) & 255, snapshot_of(identity, 0), '1, "after the resume");
    traffic = TRAFFIC_IDLE;
    wait_core(16);
    check_level = 0;

    // requests seen at one to five clk_div4 edges, the shortest below the minimum length
    for (int edges = 1; edges <= 5; edges++) div2_request_sequence(edges);
  endtask

  // A request low across n cfg_clk edges (E1 to En) reaches the decoder at E3 and ends there at
  // En+3. cfg_in_ready falls at E3, the domain reset is asserted at E4 and released at En+3 or,
  // for n = 1, at E5 after one cycle in reset, and cfg_in_ready rises one edge later.
  task automatic div2_request_sequence(int edges);
    int rise = (edges > 2 ? edges : 2) + 4;
    int locked, frozen, div2_reset, pointer;
    logic ready [$];

    @(posedge cfg_clk);
    #(1.5 * period_ns);
    if (cfg_in_ready !== 1'b1) fail($sformatf("cfg_in_ready is %b before a request of %0d edges", cfg_in_ready, edges));
    rst_div2_n = 0;
    fork
      begin
        #((4 * edges - 0.5) * period_ns);
        rst_div2_n = 1;
      end
      for (int k = 1; k <= rise + 3; k++) begin
        @(posedge cfg_clk);
        #(period_ns / 2.0);
        ready.push_back(cfg_in_ready);
      end
    join
    foreach (ready[i]) begin
      logic expected = (i + 1 <= 2 || i + 1 >= rise) ? 1'b1 : 1'b0;
      if (ready[i] !== expected) begin
        fail($sformatf("request of %0d edges: cfg_in_ready %b after edge %0d of it, expected %b", edges, ready[i],
                       i + 1, expected));
      end
    end
    read_status(locked, frozen, div2_reset, pointer);
    check_field($sformatf("request of %0d edges: frozen", edges), frozen, 1);
    check_field($sformatf("request of %0d edges: STATUS bit 2", edges), div2_reset, 0);
  endtask

  // each reset alone, in traffic and in a packet

  task automatic setup_reset_traffic(output coef_set_t taps_b, output int theta);
    coef_set_t identity;
    logic [31:0] engine_b [$];
    identity_taps(identity);

    // A window of 128 words lasts 32 clk_div4 cycles, which keeps lock from returning after
    // rst_div2_n before the first register read reaches STATUS.
    check_level = 0;
    gap_percent = 0;
    reg_write(REG_LOCK_THRESH, {32'hFFFF, 32'd128, 32'd0});

    // a phase away from zero, so that a reset of the phase loop shows
    reg_write1(REG_CONTROL, CTRL_TRACK);
    traffic = TRAFFIC_NOISE;
    wait_core(200);
    reg_write1(REG_CONTROL, 0);
    wait_core(20);
    read_phase(theta);
    ref_set(identity, theta);

    // loaded taps, checked word by word until lock
    near_identity_taps(12, taps_b, engine_b);
    load_taps(engine_b);
    check_level = 2;
    switch_taps(taps_b, theta, 60);
    wait_locked(1, 800, "reset setup");
  endtask

  task automatic first_read_after(bit core, bit div4, real length, string what);
    logic [31:0] response [$];
    bit ok;
    fork
      pulse_resets(core, 0, div4, length, 0.0, length);
      begin
        #0.01;
        cfg_backpressure = 0;
        cfg_gaps = 0;
        cfg_send(make_header(OP_READ, REG_COUNT, 0), no_data);
        cfg_drive_now();
      end
    join
    cfg_receive(response, ok);
    if (ok && check_response(response, make_response(OP_READ, ST_OK, REG_COUNT, 0), REG_COUNT, what)) begin
      void'(response.pop_front());
      check_register_file(response, what);
      check_field({what, ": STATUS"}, int'(response[REG_STATUS]), 0);
      check_field({what, ": PHASE"}, int'(response[REG_PHASE]), 0);
    end
  endtask

  task automatic run_resets();
    coef_set_t identity;
    coef_set_t taps_b;
    coef_set_t taps_c;
    logic [31:0] engine_c [$];
    logic [31:0] values [$];
    logic [31:0] response [$];
    int locked, frozen, div2_reset, pointer;
    int theta;
    longint accepted;
    bit ok;
    identity_taps(identity);
    setup_reset_traffic(taps_b, theta);

    // rst_div4_n alone in traffic: decisions go on with the loaded taps and phase 0
    ref_transition(taps_b, 0);
    wait_core($urandom_range(7));
    first_read_after(0, 1, 24 * period_ns, "rst_div4_n in traffic");
    wait_core(40);
    ref_commit();

    // rst_div4_n alone during a response and during a write
    reg_write(REG_LOCK_THRESH, {32'hFFFF, 32'd16, 32'd0});
    cfg_backpressure = 1;
    cfg_send(make_header(OP_READ, REG_COUNT, 0), no_data);
    while (rx_queue.size() < 3) @(negedge clk_core);
    first_read_after(0, 1, 32 * period_ns, "rst_div4_n in a response");
    random_values(NUM_COEFS, values);
    cfg_gaps = 1;
    accepted = tx_accepted;
    cfg_send(make_header(OP_WRITE, NUM_COEFS, REG_TAP0), values);
    while (tx_accepted < accepted + 9) @(negedge clk_core);
    first_read_after(0, 1, 32 * period_ns, "rst_div4_n in a write");
    wait_core(40);

    // rst_core_n alone in traffic and in a write; the first word after it is checked
    fork
      first_read_after(1, 0, 6 * period_ns, "rst_core_n in traffic");
      begin
        #0.02;
        ref_set(identity, 0);
      end
    join
    wait_core(40);
    random_values(NUM_COEFS, values);
    cfg_gaps = 1;
    accepted = tx_accepted;
    cfg_send(make_header(OP_WRITE, NUM_COEFS, REG_TAP0), values);
    while (tx_accepted < accepted + 9) @(negedge clk_core);
    first_read_after(1, 0, 5.3 * period_ns, "rst_core_n in a write");
    wait_core(40);

    // rst_div2_n alone in locked traffic; the first packet waits for cfg_in_ready
    setup_reset_traffic(taps_b, theta);
    ref_transition(identity, theta);
    fork
      pulse_resets(0, 1, 0, 0.0, 40 * period_ns, 0.0);
      begin
        int waited = 0;
        while (cfg_in_ready !== 1'b0 && waited < 20) begin
          @(negedge clk_core);
          waited++;
        end
        if (cfg_in_ready !== 1'b0) fail("cfg_in_ready did not fall after rst_div2_n");
        cfg_send(make_header(OP_READ, REG_COUNT, 0), no_data);
      end
    join
    cfg_receive(response, ok);
    if (ok && check_response(response, make_response(OP_READ, ST_OK, REG_COUNT, 0), REG_COUNT, "rst_div2_n")) begin
      void'(response.pop_front());
      check_register_file(response, "rst_div2_n in traffic");
      check_field("locked after rst_div2_n", int'(response[REG_STATUS][0]), 0);
      check_field("frozen after rst_div2_n", int'(response[REG_STATUS][1]), 1);
      check_field("STATUS bit 2 after rst_div2_n", int'(response[REG_STATUS][2]), 0);
    end
    wait_core(30);
    ref_commit();

    // rst_div2_n alone during a write packet, which goes on after it
    near_identity_taps(12, taps_c, engine_c);
    cfg_gaps = 1;
    fork
      reg_write(REG_TAP0, engine_c);
      begin
        accepted = tx_accepted;
        while (tx_accepted < accepted + 9) @(negedge clk_core);
        pulse_resets(0, 1, 0, 0.0, 32 * period_ns, 0.0);
      end
    join
    cfg_gaps = 0;
    reg_read(REG_TAP0, NUM_COEFS, values);
    for (int i = 0; i < values.size(); i++) begin
      if (values[i] !== (engine_c[i] & 32'h3FFFF)) fail($sformatf("TAP%0d reads %h after rst_div2_n in its write", i, values[i]));
    end
    reg_write1(REG_TAP_LOAD, 1);
    switch_taps(taps_c, theta, 60);

    // a tap load accepted just before rst_div2_n completes, and the reset then restores the identity
    ref_transition(identity, theta);
    fork
      reg_write1(REG_TAP_LOAD, 1);
      begin
        accepted = tx_accepted;
        while (tx_accepted < accepted + 2) @(negedge clk_core);
        pulse_resets(0, 1, 0, 0.0, 32 * period_ns, 0.0);
      end
    join
    wait_cfg_ready(100, "rst_div2_n after a tap load");
    wait_core(40);
    ref_commit();
    read_status(locked, frozen, div2_reset, pointer);
    check_field("frozen after rst_div2_n", frozen, 1);
    wait_core(40);
    traffic = TRAFFIC_IDLE;
    gap_percent = 0;
    wait_core(16);
    check_level = 0;

    shift_hold();
  endtask

  // Every register is clocked by scan_clk in shift mode, so with scan_clk held low and traffic on
  // the ADC bus no output may move, although clk_core runs and scan_en opens the clock gates.
  task automatic shift_hold();
    logic [63:0] held_data;
    logic held_valid;
    logic held_ready;
    logic held_out_valid;
    logic [31:0] held_out_data;
    int moved = 0;

    gap_percent = 30;
    traffic = TRAFFIC_NOISE;
    wait_core(30);
    test_mode = 1;
    scan_en = 1;
    wait_core(4);
    held_data = dec_data;
    held_valid = dec_valid;
    held_ready = cfg_in_ready;
    held_out_valid = cfg_out_valid;
    held_out_data = cfg_out_data;
    repeat (64) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      if (dec_data !== held_data || dec_valid !== held_valid || cfg_in_ready !== held_ready ||
          cfg_out_valid !== held_out_valid || cfg_out_data !== held_out_data || cfg_clk !== 1'b0) begin
        moved++;
      end
    end
    if (moved > 0) fail($sformatf("outputs moved in %0d of 64 clk_core cycles of shift mode with scan_clk low", moved));
    @(negedge clk_core);
    test_mode = 0;
    scan_en = 0;
    traffic = TRAFFIC_IDLE;
    gap_percent = 0;

    // back in func mode after a core reset
    reset_all();
    checked_noise(0, 0);
  endtask

  // every reset at its minimum length, from a random state and at every clk_core phase of clk_div4

  bit in_flight_done = 0;

  task automatic in_flight_packet(int kind);
    logic [31:0] values [$];
    logic [255:0] snapshot;
    case (kind)
      0: begin
        random_values(NUM_COEFS, values);
        cfg_gaps = 1;
        reg_write(REG_TAP0, values);
      end
      1: begin
        cfg_backpressure = 1;
        reg_read(0, REG_COUNT, values);
      end
      2: begin
        cfg_backpressure = 1;
        snap_read($urandom_range(255), snapshot);
      end
      default: ;
    endcase
    in_flight_done = 1;
  endtask

  task automatic run_reset_min();
    logic [31:0] values [$];
    logic [31:0] response [$];
    int theta;
    bit ok;

    for (int combo = 0; combo < 4; combo++) begin
      for (int phase = 0; phase < 8; phase++) begin
        bit core = combo == 0 || combo == 3;
        bit div4 = combo == 1 || combo == 3;
        bit div2 = combo == 2 || combo == 3;
        string what = $sformatf("%s at phase %0d", combo == 0 ? "rst_core_n" : combo == 1 ? "rst_div4_n" :
                                combo == 2 ? "rst_div2_n" : "all resets", phase);

        // random start state
        random_values(8, values);
        values[REG_LOCK_WINDOW] = $urandom_range(64);
        values[REG_SNAP_INTERVAL] = $urandom_range(3);
        reg_write(REG_CONTROL, values);
        gap_percent = 20;
        traffic = TRAFFIC_NOISE;
        check_level = 1;
        wait_core($urandom_range(120, 40));
        in_flight_done = 0;
        fork
          in_flight_packet($urandom_range(3));
        join_none
        wait_core($urandom_range(12));

        // assert at a chosen clk_core phase after a clk_div4 edge
        @(posedge cfg_clk);
        #(phase * period_ns / 2.0 + 0.15 * period_ns);
        traffic = TRAFFIC_IDLE;
        if (core || div4) begin
          fork
            pulse_resets(core, div2, div4, 4 * period_ns, 8 * period_ns, 8 * period_ns);
            begin
              #0.01;
              cfg_backpressure = 0;
              cfg_gaps = 0;
              cfg_send(make_header(OP_READ, REG_COUNT, 0), no_data);
              cfg_drive_now();
            end
          join
        end else begin
          pulse_resets(0, 1, 0, 0.0, 8 * period_ns, 0.0);
          wait (in_flight_done);
          cfg_backpressure = 0;
          cfg_gaps = 0;
          cfg_send(make_header(OP_READ, REG_COUNT, 0), no_data);
        end

        // state after the reset
        cfg_receive(response, ok);
        if (ok && check_response(response, make_response(OP_READ, ST_OK, REG_COUNT, 0), REG_COUNT, what)) begin
          void'(response.pop_front());
          check_register_file(response, what);
          if (core || div4) begin
            check_field({what, ": STATUS"}, int'(response[REG_STATUS]), 0);
            check_field({what, ": PHASE"}, int'(response[REG_PHASE]), 0);
          end else begin
            check_field({what, ": locked"}, int'(response[REG_STATUS][0]), 0);
            check_field({what, ": frozen"}, int'(response[REG_STATUS][1]), 1);
            check_field({what, ": STATUS bit 2"}, int'(response[REG_STATUS][2]), 0);
          end
        end
        wait (in_flight_done);

        // the block works: known taps and phase, then a short stream checked word by word
        reg_write1(REG_CONTROL, 0);
        if (div4 && !core) reg_write1(REG_TAP_LOAD, 1);
        theta = 0;
        if (!core && !div4) read_phase(theta);
        wait_core(24);
        checked_noise(theta, 1);
      end
    end
    check_level = 0;
  endtask

  // writes and loads at the reset edge

  // With adaptation and tracking off, every snapshot holds exactly the loaded set. A window of one
  // word locks the lane at once, and S = 0 makes a snapshot due at every clk_div4 edge.
  task automatic lock_with_taps(output coef_set_t taps);
    logic [31:0] engine [$];
    near_identity_taps(12, taps, engine);
    reg_write(REG_LOCK_THRESH, {32'hFFFF, 32'd1, 32'd0});
    load_taps(engine);
    wait_locked(1, 400, "snapshots at every edge");
    wait_core(4 * 4);
  endtask

  task automatic reset_at_pointer(bit core, int offset);
    string what = $sformatf("%s at clk_core offset %0d", core ? "rst_core_n" : "rst_div4_n", offset);
    coef_set_t taps;
    logic [255:0] held;
    int locked, frozen, div2_reset, pointer, pointer_2;
    int target;
    longint edge_number;

    // entry ahead of the pointer
    lock_with_taps(taps);
    read_status(locked, frozen, div2_reset, pointer);
    target = (pointer + 24) & 255;
    snap_read(target, held);
    if (held === snapshot_of(taps, 0)) fail($sformatf("%s: snapshot %0d already holds the taps in use", what, target));

    // The STATUS word is loaded one clk_div4 edge before the master takes it, and a snapshot is
    // written at that edge and at every later one, which gives the edge that leaves the pointer
    // at the target.
    read_status(locked, frozen, div2_reset, pointer_2);
    edge_number = core_edge + 4 * (ring_distance(pointer_2, target) - 2);
    if (ring_distance(pointer, pointer_2) >= 24 || edge_number < core_edge) begin
      fail($sformatf("%s: pointer %0d is already close to %0d", what, pointer_2, target));
      return;
    end

    // reset before the next edge
    wait_edge(edge_number + offset);
    if (core) pulse_resets(1, 0, 0, 4 * period_ns, 0.0, 0.0);
    else pulse_resets(0, 0, 1, 0.0, 0.0, 8 * period_ns);
    wait_cfg_ready(400, what);

    read_status(locked, frozen, div2_reset, pointer);
    check_field({what, ": pointer"}, pointer, 0);
    expect_snapshot((target - 1) & 255, snapshot_of(taps, 0), '1, {what, ": last before the reset"});
    expect_snapshot(target, held, '1, {what, ": entry at the pointer"});
  endtask

  task automatic reset_at_load(bit restore, int offset);
    string what = $sformatf("%s with rst_div4_n at clk_core offset %0d",
                            restore ? string'("restore") : string'("tap load"), offset);
    coef_set_t taps_a;
    coef_set_t taps_b;
    coef_set_t taps_c;
    coef_set_t expected;
    logic [31:0] engine_b [$];
    logic [31:0] engine_c [$];
    int locked, frozen, div2_reset, pointer;
    int index_a;
    longint accepted;
    longint take_edge;

    // A in a snapshot, B in use, C in the tap registers
    lock_with_taps(taps_a);
    read_status(locked, frozen, div2_reset, pointer);
    index_a = (pointer - 1) & 255;
    near_identity_taps(12, taps_b, engine_b);
    load_taps(engine_b);
    near_identity_taps(12, taps_c, engine_c);
    reg_write(REG_TAP0, engine_c);

    // The engine takes a tap load at the clk_div4 edge after the one that accepts its data word,
    // and a restore at the fourth edge after the one that accepts its header.
    accepted = tx_accepted;
    if (restore) cfg_send(make_header(OP_RESTORE, 0, index_a), no_data);
    else cfg_send(make_header(OP_WRITE, 1, REG_TAP_LOAD), {32'd1});
    while (tx_accepted < accepted + (restore ? 1 : 2)) @(negedge clk_core);
    take_edge = accept_edge + (restore ? 16 : 4);
    wait_edge(take_edge - 4 + offset);
    pulse_resets(0, 0, 1, 0.0, 0.0, 8 * period_ns);
    wait_cfg_ready(400, what);

    // taps in use after the reset
    expected = offset < 4 ? taps_b : restore ? taps_a : taps_c;
    reg_write(REG_LOCK_THRESH, {32'hFFFF, 32'd1, 32'd0});
    wait_locked(1, 400, what);
    wait_core(4 * 4);
    read_status(locked, frozen, div2_reset, pointer);
    expect_snapshot((pointer - 1) & 255, snapshot_of(expected, 0), '1, what);
  endtask

  task automatic run_reset_history();
    clean_amp = 16;
    gap_percent = 0;
    check_level = 1;
    traffic = TRAFFIC_CLEAN;

    // every phase before the write
    for (int core = 0; core < 2; core++) begin
      for (int offset = 0; offset < 4; offset++) reset_at_pointer(core == 1, offset);
    end

    // Offset 4 follows the take, so that load must be made.
    for (int restore = 0; restore < 2; restore++) begin
      for (int offset = 0; offset <= 4; offset++) reset_at_load(restore == 1, offset);
    end

    traffic = TRAFFIC_IDLE;
    wait_core(16);
    check_level = 0;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(WATCHDOG_NS);
        fail("watchdog");
        finish_run();
      end
    join_none

    // power-up reset with a falling edge on every reset input
    #(period_ns / 4.0);
    shadow_reset();
    reset_all();

    case (test_name)
      "workload": run_case("workload", 1);
      "workload_i2": run_case("workload_i2", 0);
      "gaps": run_case("gaps", 0);
      "saturation": begin
        run_case("saturation", 0);
        run_case("saturation_min", 0);
        run_case("noise_adapt", 0);
        run_case("adapt_pause", 0);
      end
      "latency": run_latency();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "config": run_config();
      "history": run_history();
      "restore_load": run_restore_load();
      "div2_reset": run_div2_reset();
      "reset_history": run_reset_history();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
