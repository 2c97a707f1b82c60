module crx_config
  import crx_pkg::*;
(
  input  logic                             clk_div4,
  input  logic                             div4_rst_n,
  input  logic                             div2_req,
  input  logic [31:0]                      in_data,
  input  logic                             in_valid,
  output logic                             in_ready,
  output logic [31:0]                      out_data,
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic                             adapt_en,
  output logic                             phase_en,
  output logic                             interval,
  output logic [1:0]                       grad_rule,
  output logic [3:0]                       step,
  output logic [8:0]                       ref_amp,
  output logic [8:0]                       err_thresh,
  output logic [3:0]                       kp,
  output logic [3:0]                       ki,
  output logic [15:0]                      lock_thresh,
  output logic [15:0]                      lock_window,
  output logic [3:0]                       snap_interval,
  input  logic                             locked,
  input  logic                             frozen,
  input  logic [7:0]                       ring_pointer,
  input  logic [15:0]                      phase,
  output logic                             load_req,
  output logic [ENGINE_BITS*NUM_COEFS-1:0] load_taps,
  output logic                             phase_load,
  output logic [15:0]                      phase_value,
  output logic                             hist_req,
  output logic [7:0]                       hist_index,
  input  logic [255:0]                     hist_data,
  output logic                             resume,
  output logic                             div2_hold,
  output logic                             div2_rst_n
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_SNAP_READ = 4'd3;
  localparam logic [3:0] OP_RESTORE = 4'd4;
  localparam logic [3:0] OP_RESUME = 4'd5;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd1;
  localparam logic [1:0] STATUS_RANGE = 2'd2;
  localparam logic [1:0] STATUS_MALFORMED = 2'd3;

  localparam logic [5:0] REG_CONTROL = 6'h00;
  localparam logic [5:0] REG_STEP = 6'h01;
  localparam logic [5:0] REG_REF_AMP = 6'h02;
  localparam logic [5:0] REG_ERR_THRESH = 6'h03;
  localparam logic [5:0] REG_LOOP_GAIN = 6'h04;
  localparam logic [5:0] REG_LOCK_THRESH = 6'h05;
  localparam logic [5:0] REG_LOCK_WINDOW = 6'h06;
  localparam logic [5:0] REG_SNAP_INTERVAL = 6'h07;
  localparam logic [5:0] REG_TAP_LOAD = 6'h08;
  localparam logic [5:0] REG_STATUS = 6'h09;
  localparam logic [5:0] REG_PHASE = 6'h0a;
  localparam logic [5:0] REG_TAP0 = 6'h10;

  // real part of hyy[0], the second coefficient of the identity
  localparam int HYY_FIRST = 6 * NUM_TAPS;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WRITE_DATA,
    ACCESS,
    CAPTURE,
    LOAD,
    RESPOND
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic [31:0]  header_q;
  logic [7:0]   word_count_q;
  logic [5:0]   reg_address_q;
  logic         in_ready_q;
  logic         out_valid_q;
  logic [31:0]  out_data_q;
  logic [255:0] snapshot_q;
  logic         hist_req_q;
  logic [7:0]   hist_index_q;
  logic         load_req_q;
  logic         phase_load_q;
  logic         resume_q;
  logic         div2_hold_q;
  logic         div2_pending_q;
  logic         div2_rst_n_q;

  logic         adapt_en_q;
  logic         phase_en_q;
  logic         interval_q;
  logic [1:0]   grad_rule_q;
  logic [3:0]   step_q;
  logic [8:0]   ref_amp_q;
  logic [8:0]   err_thresh_q;
  logic [3:0]   kp_q;
  logic [3:0]   ki_q;
  logic [15:0]  lock_thresh_q;
  logic [15:0]  lock_window_q;
  logic [3:0]   snap_interval_q;
  logic [17:0]  tap_q [NUM_COEFS];

  logic [3:0]   opcode;
  logic [3:0]   reserved;
  logic [7:0]   count;
  logic [15:0]  address;
  logic         register_op;
  logic         snapshot_op;
  logic         index_too_high;
  logic [1:0]   status;
  logic [7:0]   response_words;
  logic [7:0]   decode_words;
  logic [31:0]  response_header;
  logic         in_accept;
  logic         out_accept;
  logic         write_accept;
  logic         register_write;
  logic         send_next;
  logic [31:0]  register_word;
  logic [31:0]  snapshot_word;
  logic [31:0]  next_word;
  logic         restore_busy;
  logic         div2_clear;

  // header fields
  assign opcode = header_q[31:28];
  assign reserved = header_q[27:24];
  assign count = header_q[23:16];
  assign address = header_q[15:0];

  assign register_op = (opcode == OP_WRITE) | (opcode == OP_READ);
  assign snapshot_op = (opcode == OP_SNAP_READ) | (opcode == OP_RESTORE);
  assign index_too_high = address[15:8] != 8'd0;

  // header_q holds until the next header is taken, which lets the status be
  // decoded from it for the whole packet without a register
  always_comb begin
    if ((opcode == 4'd0) || (opcode > OP_RESUME)) begin
      status = STATUS_UNKNOWN;
    end else if ((reserved != 4'd0) || ((opcode >= OP_SNAP_READ) && (count != 8'd0))) begin
      status = STATUS_MALFORMED;
    end else if (register_op && ((count == 8'd0) || ({1'b0, address} + {9'd0, count} > 17'(NUM_REGS)))) begin
      status = STATUS_RANGE;
    end else if (snapshot_op && index_too_high) begin
      status = STATUS_RANGE;
    end else begin
      status = STATUS_OK;
    end
  end

  // words that follow the response header
  always_comb begin
    response_words = 8'd0;
    if ((status == STATUS_OK) && (opcode == OP_READ)) begin
      response_words = count;
    end else if ((status == STATUS_OK) && (opcode == OP_SNAP_READ)) begin
      response_words = 8'd8;
    end
  end

  // a write takes its count of data words whatever its status
  assign decode_words = (opcode == OP_WRITE) ? count : response_words;

  assign response_header = {opcode, 2'b00, status, response_words, address};

  // handshakes
  assign in_accept = in_valid & in_ready_q;
  assign out_accept = out_valid_q & out_ready;
  assign write_accept = (state_q == WRITE_DATA) & in_accept;
  assign register_write = write_accept & (status == STATUS_OK);
  assign send_next = (state_q == RESPOND) & out_accept & (word_count_q != 8'd0);

  // packet sequence
  always_comb begin
    state_next = state_q;
    case (state_q)
      DECODE: begin
        if ((opcode == OP_WRITE) && (count != 8'd0)) begin
          state_next = WRITE_DATA;
        end else if (snapshot_op && (status == STATUS_OK)) begin
          state_next = ACCESS;
        end else begin
          state_next = RESPOND;
        end
      end
      WRITE_DATA: begin
        if (in_accept && (word_count_q == 8'd1)) begin
          state_next = RESPOND;
        end
      end
      ACCESS: begin
        state_next = CAPTURE;
      end
      CAPTURE: begin
        if (opcode == OP_RESTORE) begin
          state_next = LOAD;
        end else begin
          state_next = RESPOND;
        end
      end
      LOAD: begin
        state_next = RESPOND;
      end
      RESPOND: begin
        if (out_accept && (word_count_q == 8'd0)) begin
          state_next = IDLE;
        end
      end
      // idle, which also leaves the one unused state code
      default: begin
        if (in_accept) begin
          state_next = DECODE;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      state_q <= IDLE;
      header_q <= 32'd0;
      word_count_q <= 8'd0;
      reg_address_q <= 6'd0;
    end else begin
      state_q <= state_next;
      if ((state_q == IDLE) && in_accept) begin
        header_q <= in_data;
      end
      if (state_q == DECODE) begin
        word_count_q <= decode_words;
      end else if (write_accept | send_next) begin
        word_count_q <= word_count_q - 8'd1;
      end
      if (state_q == DECODE) begin
        reg_address_q <= (opcode == OP_SNAP_READ) ? 6'd0 : address[5:0];
      end else if (write_accept | send_next) begin
        reg_address_q <= reg_address_q + 6'd1;
      end
    end
  end

  // input channel
  assign div2_clear = !div2_req & !div2_hold_q & !div2_pending_q & div2_rst_n_q;

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= div2_clear & ((state_next == IDLE) | (state_next == WRITE_DATA));
    end
  end

  assign in_ready = in_ready_q;

  // register read data
  always_comb begin
    register_word = 32'd0;
    case (reg_address_q)
      REG_CONTROL: register_word[5:0] = {grad_rule_q, 1'b0, interval_q, phase_en_q, adapt_en_q};
      REG_STEP: register_word[3:0] = step_q;
      REG_REF_AMP: register_word[8:0] = ref_amp_q;
      REG_ERR_THRESH: register_word[8:0] = err_thresh_q;
      REG_LOOP_GAIN: register_word[11:0] = {ki_q, 4'd0, kp_q};
      REG_LOCK_THRESH: register_word[15:0] = lock_thresh_q;
      REG_LOCK_WINDOW: register_word[15:0] = lock_window_q;
      REG_SNAP_INTERVAL: register_word[3:0] = snap_interval_q;
      REG_STATUS: register_word[15:0] = {ring_pointer, 5'd0, !div2_rst_n_q, frozen, locked};
      REG_PHASE: register_word[15:0] = phase;
      default: begin
        for (int i = 0; i < NUM_COEFS; i++) begin
          if (reg_address_q == REG_TAP0 + 6'(i)) begin
            register_word[17:0] = tap_q[i];
          end
        end
      end
    endcase
  end

  assign snapshot_word = snapshot_q[32*reg_address_q[2:0] +: 32];
  assign next_word = (opcode == OP_SNAP_READ) ? snapshot_word : register_word;

  // output channel
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 32'd0;
    end else begin
      out_valid_q <= state_next == RESPOND;
      if ((state_next == RESPOND) && (state_q != RESPOND)) begin
        out_data_q <= response_header;
      end else if (send_next) begin
        out_data_q <= next_word;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

  // control registers
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      adapt_en_q <= 1'b0;
      phase_en_q <= 1'b0;
      interval_q <= 1'b0;
      grad_rule_q <= 2'd0;
      step_q <= 4'd8;
      ref_amp_q <= 9'd64;
      err_thresh_q <= 9'd32;
      kp_q <= 4'd4;
      ki_q <= 4'd10;
      lock_thresh_q <= 16'd64;
      lock_window_q <= 16'd256;
      snap_interval_q <= 4'd8;
    end else if (register_write) begin
      case (reg_address_q)
        REG_CONTROL: begin
          adapt_en_q <= in_data[0];
          phase_en_q <= in_data[1];
          interval_q <= in_data[2];
          grad_rule_q <= in_data[5:4];
        end
        REG_STEP: step_q <= in_data[3:0];
        REG_REF_AMP: ref_amp_q <= in_data[8:0];
        REG_ERR_THRESH: err_thresh_q <= in_data[8:0];
        REG_LOOP_GAIN: begin
          kp_q <= in_data[3:0];
          ki_q <= in_data[11:8];
        end
        REG_LOCK_THRESH: lock_thresh_q <= in_data[15:0];
        REG_LOCK_WINDOW: lock_window_q <= in_data[15:0];
        REG_SNAP_INTERVAL: snap_interval_q <= in_data[3:0];
        default: ;
      endcase
    end
  end

  assign adapt_en = adapt_en_q;
  assign phase_en = phase_en_q;
  assign interval = interval_q;
  assign grad_rule = grad_rule_q;
  assign step = step_q;
  assign ref_amp = ref_amp_q;
  assign err_thresh = err_thresh_q;
  assign kp = kp_q;
  assign ki = ki_q;
  assign lock_thresh = lock_thresh_q;
  assign lock_window = lock_window_q;
  assign snap_interval = snap_interval_q;

  // tap registers, reset to the identity
  for (genvar i = 0; i < NUM_COEFS; i++) begin : g_tap
    always_ff @(posedge clk_div4) begin
      if (!div4_rst_n) begin
        tap_q[i] <= ((i == 0) || (i == HYY_FIRST)) ? 18'h10000 : 18'h00000;
      end else if (register_write && (reg_address_q == REG_TAP0 + 6'(i))) begin
        tap_q[i] <= in_data[17:0];
      end
    end
  end

  // snapshot access
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      hist_req_q <= 1'b0;
      hist_index_q <= 8'd0;
      resume_q <= 1'b0;
    end else begin
      hist_req_q <= state_next == ACCESS;
      if (state_q == DECODE) begin
        hist_index_q <= address[7:0];
      end
      resume_q <= (state_q == DECODE) & (opcode == OP_RESUME) & (status == STATUS_OK);
    end
  end

  // capture at the edge after the access, because a deferred snapshot write
  // can change the macro output from that edge on
  always_ff @(posedge clk_div4) begin
    if (state_q == CAPTURE) begin
      snapshot_q <= hist_data;
    end
  end

  assign hist_req = hist_req_q;
  assign hist_index = hist_index_q;
  assign resume = resume_q;

  // tap load and restore
  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      load_req_q <= 1'b0;
      phase_load_q <= 1'b0;
    end else begin
      load_req_q <= (register_write & (reg_address_q == REG_TAP_LOAD)) | (state_next == LOAD);
      phase_load_q <= state_next == LOAD;
    end
  end

  for (genvar i = 0; i < NUM_COEFS; i++) begin : g_load
    assign load_taps[ENGINE_BITS*i +: ENGINE_BITS] = phase_load_q ? {snapshot_q[COEF_BITS*i +: COEF_BITS], 8'd0} : tap_q[i];
  end

  // The engine is outside this domain's reset, so a load still requested at
  // the edge where the reset is applied is dropped there.
  assign load_req = load_req_q & div4_rst_n;
  assign phase_load = phase_load_q;
  assign phase_value = snapshot_q[255:240];

  // clk_div2 domain reset, held off until an accepted tap load or restore
  // has reached the engine
  assign restore_busy = (opcode == OP_RESTORE) & ((state_q == DECODE) | (state_q == ACCESS) | (state_q == CAPTURE));

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      div2_hold_q <= 1'b0;
      div2_pending_q <= 1'b0;

      // a core reset holds the request in its synchronizer until the clocks
      // run again, so the clk_div2 domain is reset then; a clk_div4 reset
      // alone leaves that domain running
      if (div2_req) begin
        div2_rst_n_q <= 1'b0;
      end
    end else begin
      div2_hold_q <= div2_req;
      if (!div2_rst_n_q) begin
        if (!div2_req) begin
          div2_rst_n_q <= 1'b1;
        end
      end else if (div2_hold_q | div2_pending_q) begin
        if (load_req_q | restore_busy) begin
          div2_pending_q <= 1'b1;
        end else begin
          div2_pending_q <= 1'b0;
          div2_rst_n_q <= 1'b0;
        end
      end
    end
  end

  assign div2_hold = div2_hold_q;
  assign div2_rst_n = div2_rst_n_q;

endmodule
