// Receive decoder: elastic-buffer read cadence, 8b/10b decoder, 128b/130b descrambler and checks, TS1/TS2 fields.
module rx_decoder (
  input  logic        clk,
  input  logic        rst_n,           // lane core side, released when the lane is ready
  input  logic        frame_rst_n,     // port core reset, keeps both lanes' cadence in step
  input  logic [1:0]  rate,
  input  logic        lane_number,
  input  logic        loopback,

  // ELASTIC BUFFER AND LOOPBACK
  output logic        eb_slot,
  input  logic        eb_rd_valid,
  input  logic        eb_rd_underflow,
  input  logic [45:0] eb_rd_data,
  input  logic        loop_valid,
  input  logic [44:0] loop_data,

  // RECEIVED WORDS
  output logic        rx_valid,
  output logic        rx_first,        // the word holds the first symbol after lock
  output logic        rx_copy,         // 8b/10b: symbol 1 is the aligner's copy of an odd last symbol
  output logic [15:0] rx_data,
  output logic [1:0]  rx_datak,
  output logic        rx_start_block,
  output logic [1:0]  rx_sync_header,
  output logic [2:0]  rx_os,
  output logic [2:0]  rx_status,
  output logic [2:0]  rx_status_high,  // 8b/10b: errors of symbol 1, or the set's status when its COM is there

  // TS1 AND TS2 FIELDS
  output logic        rx_ts_valid,
  output logic        rx_ts_parity_error,
  output logic        rx_ts_type2,
  output logic [1:0]  rx_ts_ec,
  output logic        rx_ts_use_preset,
  output logic [3:0]  rx_ts_preset,
  output logic [5:0]  rx_ts_pre,
  output logic [5:0]  rx_ts_cursor,
  output logic [5:0]  rx_ts_post
);

  // ENTRY FIELDS
  localparam int OVERFLOW = 45;
  localparam int FIRST = 44;
  localparam int ADDED = 43;
  localparam int REMOVED = 42;
  localparam int REPEAT = 41;
  localparam int START = 32;
  localparam int HEADER = 33;

  // SET CODES AND STATUS
  localparam logic [2:0] OS_NONE = 3'd0;
  localparam logic [2:0] OS_TS1 = 3'd1;
  localparam logic [2:0] OS_TS2 = 3'd2;
  localparam logic [2:0] OS_SKP = 3'd3;
  localparam logic [2:0] OS_EIOS = 3'd4;
  localparam logic [2:0] OS_EIEOS = 3'd5;
  localparam logic [2:0] OS_SDS = 3'd6;
  localparam logic [2:0] ST_GOOD = 3'd0;
  localparam logic [2:0] ST_ADDED = 3'd1;
  localparam logic [2:0] ST_REMOVED = 3'd2;
  localparam logic [2:0] ST_DECODE = 3'd4;
  localparam logic [2:0] ST_OVERFLOW = 3'd5;
  localparam logic [2:0] ST_UNDERFLOW = 3'd6;
  localparam logic [2:0] ST_DISPARITY = 3'd7;
  localparam logic [7:0] ERROR_FLAGS = 8'h90;      // decode and disparity

  localparam logic [9:0] COM_NEG = 10'h17C;
  localparam logic [9:0] COM_POS = 10'h283;
  localparam logic [22:0] SEED_LANE0 = 23'h1DBFBC;
  localparam logic [22:0] SEED_LANE1 = 23'h0607BB;

  logic mode_128;
  assign mode_128 = rate[1];

  // ==========================================================================
  // READ CADENCE
  // ==========================================================================

  // Words leave at the nominal line rate: 64 in 65 cycles at Gen4, 64 in 130 at
  // Gen3, one in 4 at Gen2 and one in 8 at Gen1. A 128b/130b entry holds two
  // words, so it is read on every other word slot.
  // On a rate change the frame restarts with no slot in its first cycle or in
  // the cycle before. Entries still draining from the old rate then stay at
  // least three cycles apart, as the descrambler mask and the second word of a
  // Gen3 entry need.
  logic [7:0] frame_count;
  logic [1:0] rate_q;
  logic       rate_settle;
  logic       frame_wrap;
  logic       word_slot;
  logic [2:0] slot_delay;

  always_comb begin
    case (rate)
      2'd0: frame_wrap = (frame_count == 8'd7);
      2'd1: frame_wrap = (frame_count == 8'd3);
      2'd2: frame_wrap = (frame_count == 8'd129);
      default: frame_wrap = (frame_count == 8'd64);
    endcase
    case (rate)
      2'd2: word_slot = !frame_count[0] && frame_count != 8'd128;
      2'd3: word_slot = frame_count != 8'd64;
      default: word_slot = (frame_count == 8'd0);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      frame_count <= 8'd0;
      rate_q <= 2'd0;
      rate_settle <= 1'b0;
      eb_slot <= 1'b0;
      slot_delay <= 3'd0;
    end else begin
      rate_q <= rate;
      rate_settle <= rate != rate_q;
      frame_count <= (frame_wrap || rate != rate_q) ? 8'd0 : frame_count + 8'd1;
      eb_slot <= word_slot && (!mode_128 || (rate[0] ? !frame_count[0] : !frame_count[1])) && !loopback
                 && rate == rate_q && !rate_settle;
      slot_delay <= {slot_delay[1:0], eb_slot};
    end
  end

  // ==========================================================================
  // READ REGISTER (edge 1)
  // ==========================================================================

  logic        loop_locked;
  logic        loop_eieos_seen;
  logic        loop_accept;
  logic        loop_first;
  logic        e1_valid;
  logic [45:0] e1_data;
  logic        e1_underflow;

  // In loopback the lane locks again on its own transmit words: from the first
  // COM at 8b/10b, from the block after the first EIEOS at 128b/130b.
  always_comb begin
    loop_first = 1'b0;
    if (!loop_locked) begin
      if (mode_128) begin
        loop_first = loop_eieos_seen && loop_data[START];
      end else begin
        loop_first = (loop_data[9:0] == COM_NEG) || (loop_data[9:0] == COM_POS);
      end
    end
    loop_accept = loop_valid && (loop_locked || loop_first);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !loopback) begin
      loop_locked <= 1'b0;
      loop_eieos_seen <= 1'b0;
    end else if (loop_valid) begin
      if (loop_first) begin
        loop_locked <= 1'b1;
      end
      if (loop_data[START] && loop_data[HEADER +: 2] == 2'b01 && loop_data[7:0] == 8'h00) begin
        loop_eieos_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_data <= 46'd0;
      e1_underflow <= 1'b0;
    end else if (loopback) begin
      e1_valid <= loop_accept;
      e1_data <= {1'b0, loop_first, loop_data[43:0]};
      e1_underflow <= 1'b0;
    end else begin
      e1_valid <= eb_rd_valid;
      e1_data <= eb_rd_data;
      e1_underflow <= eb_rd_underflow;
    end
  end

  // ==========================================================================
  // 8B/10B DECODER
  // ==========================================================================

  // {valid in negative running disparity, valid in positive, 5-bit value}
  function automatic logic [6:0] decode6(input logic [5:0] six);
    logic [6:0] result;
    case (six)
      6'h05: result = {2'b01, 5'd15};
      6'h06: result = {2'b01, 5'd0};
      6'h07: result = {2'b10, 5'd7};
      6'h09: result = {2'b01, 5'd16};
      6'h0A: result = {2'b01, 5'd31};
      6'h0B: result = {2'b11, 5'd11};
      6'h0C: result = {2'b01, 5'd24};
      6'h0D: result = {2'b11, 5'd13};
      6'h0E: result = {2'b11, 5'd14};
      6'h11: result = {2'b01, 5'd1};
      6'h12: result = {2'b01, 5'd2};
      6'h13: result = {2'b11, 5'd19};
      6'h14: result = {2'b01, 5'd4};
      6'h15: result = {2'b11, 5'd21};
      6'h16: result = {2'b11, 5'd22};
      6'h17: result = {2'b10, 5'd23};
      6'h18: result = {2'b01, 5'd8};
      6'h19: result = {2'b11, 5'd25};
      6'h1A: result = {2'b11, 5'd26};
      6'h1B: result = {2'b10, 5'd27};
      6'h1C: result = {2'b11, 5'd28};
      6'h1D: result = {2'b10, 5'd29};
      6'h1E: result = {2'b10, 5'd30};
      6'h21: result = {2'b01, 5'd30};
      6'h22: result = {2'b01, 5'd29};
      6'h23: result = {2'b11, 5'd3};
      6'h24: result = {2'b01, 5'd27};
      6'h25: result = {2'b11, 5'd5};
      6'h26: result = {2'b11, 5'd6};
      6'h27: result = {2'b10, 5'd8};
      6'h28: result = {2'b01, 5'd23};
      6'h29: result = {2'b11, 5'd9};
      6'h2A: result = {2'b11, 5'd10};
      6'h2B: result = {2'b10, 5'd4};
      6'h2C: result = {2'b11, 5'd12};
      6'h2D: result = {2'b10, 5'd2};
      6'h2E: result = {2'b10, 5'd1};
      6'h31: result = {2'b11, 5'd17};
      6'h32: result = {2'b11, 5'd18};
      6'h33: result = {2'b10, 5'd24};
      6'h34: result = {2'b11, 5'd20};
      6'h35: result = {2'b10, 5'd31};
      6'h36: result = {2'b10, 5'd16};
      6'h38: result = {2'b01, 5'd7};
      6'h39: result = {2'b10, 5'd0};
      6'h3A: result = {2'b10, 5'd15};
      6'h3C: result = {2'b10, 5'd28};    // K28
      6'h03: result = {2'b01, 5'd28};    // K28
      default: result = 7'd0;
    endcase
    return result;
  endfunction

  // 4-bit sub-block after a 6-bit sub-block that leaves rd_negative: {valid, control, y}
  function automatic logic [4:0] decode4(input logic [3:0] four, input logic rd_negative,
                                         input logic [4:0] x, input logic k28);
    logic [3:0] plain;
    logic       alternate;
    logic       control_x;
    logic [4:0] result;
    result = 5'd0;
    if (k28) begin
      // K28 fours are the positive-disparity column, complemented after 110000
      plain = rd_negative ? ~four : four;
      case (plain)
        4'h2: result = {2'b11, 3'd0};
        4'h9: result = {2'b11, 3'd1};
        4'hA: result = {2'b11, 3'd2};
        4'hC: result = {2'b11, 3'd3};
        4'h4: result = {2'b11, 3'd4};
        4'h5: result = {2'b11, 3'd5};
        4'h6: result = {2'b11, 3'd6};
        4'h1: result = {2'b11, 3'd7};
        default: result = 5'd0;
      endcase
    end else begin
      alternate = rd_negative ? (x == 5'd17 || x == 5'd18 || x == 5'd20) : (x == 5'd11 || x == 5'd13 || x == 5'd14);
      control_x = (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);
      case (four)
        4'h9: result = {2'b10, 3'd1};
        4'hA: result = {2'b10, 3'd2};
        4'h5: result = {2'b10, 3'd5};
        4'h6: result = {2'b10, 3'd6};
        default: result = 5'd0;
      endcase
      if (rd_negative) begin
        case (four)
          4'hD: result = {2'b10, 3'd0};
          4'h3: result = {2'b10, 3'd3};
          4'hB: result = {2'b10, 3'd4};
          4'h7: result = {!alternate, 1'b0, 3'd7};
          4'hE: result = {alternate || control_x, control_x, 3'd7};
          default: ;
        endcase
      end else begin
        case (four)
          4'h2: result = {2'b10, 3'd0};
          4'hC: result = {2'b10, 3'd3};
          4'h4: result = {2'b10, 3'd4};
          4'h8: result = {!alternate, 1'b0, 3'd7};
          4'h1: result = {alternate || control_x, control_x, 3'd7};
          default: ;
        endcase
      end
    end
    return result;
  endfunction

  // {code error, disparity error, running disparity negative after, control, byte}
  function automatic logic [11:0] decode10(input logic [9:0] code, input logic rd_negative);
    logic [6:0] six_info;
    logic       k28;
    logic       rd_six_neg_from_neg;
    logic       rd_six_neg_from_pos;
    logic [4:0] four_neg;
    logic [4:0] four_pos;
    logic       valid_neg;
    logic       valid_pos;
    logic [3:0] four_use;
    logic       rd_six;
    logic       rd_after;
    logic       code_error;
    logic       disparity_error;
    six_info = decode6(code[5:0]);
    k28 = (code[5:0] == 6'h3C) || (code[5:0] == 6'h03);
    rd_six_neg_from_neg = ($countones(code[5:0]) == 3) ? 1'b1 : ($countones(code[5:0]) < 3);
    rd_six_neg_from_pos = ($countones(code[5:0]) == 3) ? 1'b0 : ($countones(code[5:0]) < 3);
    four_neg = decode4(code[9:6], rd_six_neg_from_neg, six_info[4:0], k28);
    four_pos = decode4(code[9:6], rd_six_neg_from_pos, six_info[4:0], k28);
    valid_neg = six_info[6] && four_neg[4];
    valid_pos = six_info[5] && four_pos[4];
    code_error = !(valid_neg || valid_pos);
    disparity_error = !code_error && !(rd_negative ? valid_neg : valid_pos);
    four_use = (rd_negative ? valid_neg : !valid_pos) ? four_neg[3:0] : four_pos[3:0];
    // The running disparity follows the code's own sub-blocks, even after an
    // error. 111000 and 1100 end negative and 000111 and 0011 positive although
    // balanced, so a disparity error resynchronizes on them too.
    rd_six = rd_negative ? rd_six_neg_from_neg : rd_six_neg_from_pos;
    if (code[5:0] == 6'h07) begin
      rd_six = 1'b1;
    end
    if (code[5:0] == 6'h38) begin
      rd_six = 1'b0;
    end
    rd_after = ($countones(code[9:6]) == 2) ? rd_six : ($countones(code[9:6]) < 2);
    if (code[9:6] == 4'h3) begin
      rd_after = 1'b1;
    end
    if (code[9:6] == 4'hC) begin
      rd_after = 1'b0;
    end
    if (code_error) begin
      return {1'b1, 1'b0, rd_after, 1'b1, 8'hFE};
    end
    return {1'b0, disparity_error, rd_after, four_use[3] || k28, four_use[2:0], six_info[4:0]};
  endfunction

  logic        rd_negative;
  logic        rd_start;
  logic [11:0] decoded0;
  logic [11:0] decoded1;

  // The first symbol after lock is K28.5, which sets the running disparity
  assign rd_start = e1_data[FIRST] ? (e1_data[9:0] == COM_NEG) : rd_negative;
  assign decoded0 = decode10(e1_data[9:0], rd_start);
  assign decoded1 = decode10(e1_data[19:10], decoded0[9]);

  // The copy of an odd last symbol was never on the line, so it is neither
  // checked for disparity nor allowed to move the running disparity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_negative <= 1'b1;
    end else if (e1_valid && !mode_128) begin
      rd_negative <= e1_data[REPEAT] ? decoded0[9] : decoded1[9];
    end
  end

  // ==========================================================================
  // 128B/130B DESCRAMBLER AND CHECKS
  // ==========================================================================

  // LINEAR MAPS OF THE LFSR
  // Galois form: stage 22 is the output and feeds stage 0 and the taps. Each
  // map is a constant matrix, so every output bit is one balanced XOR tree
  // instead of a chain through the serial recursion.
  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    logic [22:0] next_state;
    next_state = {state[21:0], 1'b0};
    if (state[22]) begin
      next_state = next_state ^ 23'h210125;
    end
    return next_state;
  endfunction

  // Row i (bits 23i+22 to 23i) holds the state bits whose parity is bit i after
  // the given steps
  function automatic logic [23*23-1:0] advance_matrix(input int steps);
    logic [23*23-1:0] rows;
    logic [22:0]      state;
    rows = '0;
    for (int j = 0; j < 23; j++) begin
      state = 23'(1) << j;
      for (int s = 0; s < steps; s++) begin
        state = lfsr_step(state);
      end
      for (int i = 0; i < 23; i++) begin
        rows[23*i + j] = state[i];
      end
    end
    return rows;
  endfunction

  // Row i holds the state bits whose parity is scramble bit i, counted after skip bits
  function automatic logic [32*23-1:0] mask_matrix(input int skip);
    logic [32*23-1:0] rows;
    logic [22:0]      state;
    for (int j = 0; j < 23; j++) begin
      state = 23'(1) << j;
      for (int s = 0; s < skip; s++) begin
        state = lfsr_step(state);
      end
      for (int i = 0; i < 32; i++) begin
        rows[23*i + j] = state[22];
        state = lfsr_step(state);
      end
    end
    return rows;
  endfunction

  function automatic logic [22:0] apply_advance(input logic [23*23-1:0] rows, input logic [22:0] state);
    logic [22:0] result;
    for (int i = 0; i < 23; i++) begin
      result[i] = ^(state & rows[23*i +: 23]);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_mask(input logic [32*23-1:0] rows, input logic [22:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(state & rows[23*i +: 23]);
    end
    return result;
  endfunction

  localparam logic [23*23-1:0] ADVANCE32 = advance_matrix(32);
  localparam logic [32*23-1:0] MASK_NOW = mask_matrix(0);

  typedef enum logic [2:0] {
    KIND_DATA,
    KIND_TS1,
    KIND_TS2,
    KIND_SKP,
    KIND_EIEOS,
    KIND_SDS,
    KIND_OTHER
  } kind_t;

  logic [22:0] seed;
  logic [22:0] lfsr;
  logic [22:0] lfsr_use;
  logic        lfsr_seeded;
  logic        data_parity;
  logic        data_seen;
  kind_t       block_kind;
  kind_t       kind_use;
  logic [1:0]  block_pos;
  logic [1:0]  pos_use;
  logic        eieos_match;
  logic [31:0] eieos_word;
  logic [7:0]  raw [4];
  logic [7:0]  clear_sym [4];
  logic [3:0]  scramble_on;
  logic        start_ts;
  logic [3:0]  dc_balance;               // symbols 14 and 15 hold a DC balance value
  logic [31:0] mask;
  logic [31:0] mask_q;
  logic        reseed;
  logic        header_bad;
  logic        skp_end;
  logic        skp_mismatch;
  logic        eieos_done;
  logic [2:0]  first_os;

  assign seed = lane_number ? SEED_LANE1 : SEED_LANE0;
  assign lfsr_use = e1_data[FIRST] ? seed : lfsr;
  // The mask of the LFSR state is registered a cycle after the state. Entries
  // come at least two cycles apart at 128b/130b (two words each), so it is
  // always ready for the next entry.
  assign mask = e1_data[FIRST] ? apply_mask(MASK_NOW, seed) : mask_q;
  assign eieos_word = rate[0] ? 32'hFFFF0000 : 32'hFF00FF00;
  assign header_bad = e1_data[HEADER +: 2] == 2'b00 || e1_data[HEADER +: 2] == 2'b11;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      raw[i] = e1_data[8*i +: 8];
    end
    pos_use = e1_data[START] ? 2'd0 : block_pos + 2'd1;
    kind_use = block_kind;
    first_os = OS_NONE;
    if (e1_data[START]) begin
      kind_use = KIND_DATA;
      if (e1_data[HEADER +: 2] == 2'b01) begin
        case (raw[0])
          8'h1E: kind_use = KIND_TS1;
          8'h2D: kind_use = KIND_TS2;
          8'hAA: kind_use = KIND_SKP;
          8'h66: kind_use = KIND_OTHER;
          8'hE1: kind_use = KIND_SDS;
          8'h00: kind_use = KIND_EIEOS;
          default: kind_use = KIND_OTHER;
        endcase
        case (raw[0])
          8'h1E: first_os = OS_TS1;
          8'h2D: first_os = OS_TS2;
          8'hAA: first_os = OS_SKP;
          8'h66: first_os = OS_EIOS;
          8'hE1: first_os = OS_SDS;
          8'h00: first_os = (e1_data[31:0] == eieos_word) ? OS_EIEOS : OS_NONE;
          default: first_os = OS_NONE;
        endcase
      end
    end

    // Scramble enables, from the first symbol on a block's first entry and
    // from the stored block kind otherwise, so that the late first-symbol
    // compare only reaches the first entry's enables.
    start_ts = e1_data[HEADER +: 2] == 2'b01 && (raw[0] == 8'h1E || raw[0] == 8'h2D);
    dc_balance = 4'd0;
    dc_balance[2] = raw[2] == 8'h20 || raw[2] == 8'hDF;
    dc_balance[3] = raw[3] == 8'h08 || raw[3] == 8'hF7;
    for (int i = 0; i < 4; i++) begin
      if (e1_data[START]) begin
        scramble_on[i] = (e1_data[HEADER +: 2] != 2'b01) || (i != 0 && start_ts);
      end else begin
        case (block_kind)
          KIND_DATA: scramble_on[i] = 1'b1;
          KIND_TS1, KIND_TS2: scramble_on[i] = !(block_pos == 2'd2 && dc_balance[i]);
          default: scramble_on[i] = 1'b0;
        endcase
      end
      clear_sym[i] = raw[i] ^ (mask[8*i +: 8] & {8{scramble_on[i]}});
    end

    skp_end = (kind_use == KIND_SKP) && raw[0] == 8'hE1;
    skp_mismatch = (lfsr_seeded || e1_data[FIRST]) && {raw[1][6:0], raw[2], raw[3]} != lfsr_use;
    if (data_seen && raw[1][7] != data_parity) begin
      skp_mismatch = 1'b1;
    end
    eieos_done = (kind_use == KIND_EIEOS) && pos_use == 2'd3 && (e1_data[START] || eieos_match)
                 && e1_data[31:0] == eieos_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 23'd0;
      lfsr_seeded <= 1'b0;
      data_parity <= 1'b0;
      data_seen <= 1'b0;
      block_kind <= KIND_DATA;
      block_pos <= 2'd0;
      eieos_match <= 1'b0;
    end else if (reseed) begin
      lfsr <= seed;
      lfsr_seeded <= 1'b1;
    end else if (e1_valid && mode_128) begin
      block_kind <= kind_use;
      block_pos <= pos_use;
      eieos_match <= (e1_data[START] || eieos_match) && e1_data[31:0] == eieos_word;
      if (e1_data[FIRST]) begin
        lfsr_seeded <= 1'b1;
      end
      if (kind_use != KIND_SKP) begin
        lfsr <= e1_data[FIRST] ? apply_advance(ADVANCE32, seed) : apply_advance(ADVANCE32, lfsr);
      end else if (e1_data[FIRST]) begin
        lfsr <= seed;
      end
      if (skp_end || kind_use == KIND_SDS) begin
        data_parity <= 1'b0;
        data_seen <= 1'b0;
      end else if (kind_use == KIND_DATA) begin
        data_parity <= (data_parity && !e1_data[FIRST]) ^ (^e1_data[31:0]);
        data_seen <= 1'b1;
      end else if (e1_data[FIRST]) begin
        data_parity <= 1'b0;
        data_seen <= 1'b0;
      end
    end
  end

  // The EIEOS reseed is applied in the cycle after the block's last entry,
  // together with its mask, still ahead of the next entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= 32'd0;
      reseed <= 1'b0;
    end else begin
      reseed <= e1_valid && mode_128 && eieos_done;
      mask_q <= reseed ? apply_mask(MASK_NOW, seed) : apply_mask(MASK_NOW, lfsr);
    end
  end

  // ==========================================================================
  // DECODED ENTRY REGISTER (edge 2)
  // ==========================================================================

  // Highest status of a word; bit i of present means status code i applies
  function automatic logic [2:0] pick_status(input logic [7:0] present);
    logic [2:0] status;
    if (present[ST_OVERFLOW]) begin
      status = ST_OVERFLOW;
    end else if (present[ST_UNDERFLOW]) begin
      status = ST_UNDERFLOW;
    end else if (present[ST_DECODE]) begin
      status = ST_DECODE;
    end else if (present[ST_DISPARITY]) begin
      status = ST_DISPARITY;
    end else if (present[ST_ADDED]) begin
      status = ST_ADDED;
    end else if (present[ST_REMOVED]) begin
      status = ST_REMOVED;
    end else begin
      status = ST_GOOD;
    end
    return status;
  endfunction

  logic        e2_valid;
  logic [31:0] e2_sym;
  logic [1:0]  e2_k;
  logic        e2_start;
  logic        e2_first;
  logic        e2_copy;
  logic [1:0]  e2_header;
  logic [2:0]  e2_os;
  logic [7:0]  e2_flags0;              // status conditions of the first word
  logic [7:0]  e2_flags1;              // status conditions of the second word, or of symbol 1 at 8b/10b
  logic [1:0]  e2_com;
  logic [1:0]  e2_next_set;            // symbol is SKP, IDL or EIE
  logic [2:0]  e2_set_kind [2];        // OS code that this symbol gives a COM before it
  logic        e2_ts_done;
  logic        e2_ts2;
  logic [7:0]  ts_sym6;
  logic [7:0]  ts_sym7;
  logic [7:0]  entry_flags;

  always_comb begin
    entry_flags = 8'd0;
    entry_flags[ST_OVERFLOW] = e1_data[OVERFLOW];
    entry_flags[ST_UNDERFLOW] = e1_underflow;
    entry_flags[ST_ADDED] = e1_data[ADDED];
    entry_flags[ST_REMOVED] = e1_data[REMOVED];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_sym <= 32'd0;
      e2_k <= 2'd0;
      e2_start <= 1'b0;
      e2_first <= 1'b0;
      e2_copy <= 1'b0;
      e2_header <= 2'd0;
      e2_os <= OS_NONE;
      e2_flags0 <= 8'd0;
      e2_flags1 <= 8'd0;
      e2_com <= 2'd0;
      e2_next_set <= 2'd0;
      e2_set_kind[0] <= OS_NONE;
      e2_set_kind[1] <= OS_NONE;
      e2_ts_done <= 1'b0;
      e2_ts2 <= 1'b0;
      ts_sym6 <= 8'd0;
      ts_sym7 <= 8'd0;
    end else begin
      e2_valid <= e1_valid;
      if (e1_valid) begin
        e2_first <= e1_data[FIRST];
        e2_copy <= e1_data[REPEAT] && !mode_128;
      end
      e2_ts_done <= 1'b0;
      if (e1_valid && mode_128) begin
        e2_sym <= {clear_sym[3], clear_sym[2], clear_sym[1], clear_sym[0]};
        e2_k <= 2'd0;
        e2_start <= e1_data[START];
        e2_header <= e1_data[HEADER +: 2];
        e2_os <= first_os;
        e2_flags0 <= entry_flags;
        e2_flags0[ST_DECODE] <= e1_data[START] && header_bad;
        e2_flags1 <= 8'd0;
        e2_flags1[ST_DECODE] <= skp_end && skp_mismatch;
        if (!e1_data[START] && (block_kind == KIND_TS1 || block_kind == KIND_TS2) && block_pos == 2'd0) begin
          ts_sym6 <= raw[2] ^ mask[23:16];
          ts_sym7 <= raw[3] ^ mask[31:24];
        end
        e2_ts_done <= (kind_use == KIND_TS1 || kind_use == KIND_TS2) && pos_use == 2'd2;
        e2_ts2 <= kind_use == KIND_TS2;
      end else if (e1_valid) begin
        e2_sym <= {16'd0, decoded1[7:0], decoded0[7:0]};
        e2_k <= {decoded1[8], decoded0[8]};
        e2_start <= 1'b0;
        e2_header <= 2'd0;
        e2_os <= OS_NONE;
        e2_flags0 <= entry_flags;
        e2_flags0[ST_DECODE] <= decoded0[11];
        e2_flags0[ST_DISPARITY] <= decoded0[10];
        e2_flags1 <= 8'd0;
        e2_flags1[ST_DECODE] <= decoded1[11] && !e1_data[REPEAT];
        e2_flags1[ST_DISPARITY] <= decoded1[10] && !e1_data[REPEAT];
        e2_com <= {decoded1[8] && decoded1[7:0] == 8'hBC, decoded0[8] && decoded0[7:0] == 8'hBC};
        for (int i = 0; i < 2; i++) begin
          logic [8:0] symbol;
          symbol = (i == 0) ? decoded0[8:0] : decoded1[8:0];
          e2_next_set[i] <= symbol == 9'h11C || symbol == 9'h17C || symbol == 9'h1FC;
          case (symbol)
            9'h11C: e2_set_kind[i] <= OS_SKP;
            9'h17C: e2_set_kind[i] <= OS_EIOS;
            9'h1FC: e2_set_kind[i] <= OS_EIEOS;
            9'h04A: e2_set_kind[i] <= OS_TS1;
            9'h045: e2_set_kind[i] <= OS_TS2;
            default: e2_set_kind[i] <= OS_NONE;
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // TS1 AND TS2 FIELDS (edge 3)
  // ==========================================================================

  logic ts_parity;

  assign ts_parity = ^{ts_sym6, ts_sym7, e2_sym[7:0], e2_sym[14:8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ts_valid <= 1'b0;
      rx_ts_parity_error <= 1'b0;
      rx_ts_type2 <= 1'b0;
      rx_ts_ec <= 2'd0;
      rx_ts_use_preset <= 1'b0;
      rx_ts_preset <= 4'd0;
      rx_ts_pre <= 6'd0;
      rx_ts_cursor <= 6'd0;
      rx_ts_post <= 6'd0;
    end else begin
      rx_ts_valid <= e2_valid && e2_ts_done && ts_parity == e2_sym[15];
      rx_ts_parity_error <= e2_valid && e2_ts_done && ts_parity != e2_sym[15];
      if (e2_valid && e2_ts_done) begin
        rx_ts_type2 <= e2_ts2;
        rx_ts_ec <= ts_sym6[1:0];
        rx_ts_use_preset <= ts_sym6[7];
        rx_ts_preset <= ts_sym6[6:3];
        rx_ts_pre <= ts_sym7[5:0];
        rx_ts_cursor <= e2_sym[5:0];
        rx_ts_post <= e2_sym[13:8];
      end
    end
  end

  // ==========================================================================
  // 8B/10B LOOK-AHEAD
  // ==========================================================================

  // A COM word waits four word periods so that symbol 6 of a training set is
  // known. The line moves on the word cadence, so a final word is not held back.
  // The elastic buffer flags an added SKP on the entry that holds the copy,
  // behind the COM, and the flag belongs to the set of that entry's first
  // symbol. SKP added is therefore reported on the COM word when a flagged
  // word follows within the set's run of SKP symbols.
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        copy;
    logic [15:0] data;
    logic [1:0]  k;
    logic [7:0]  flags;
    logic [7:0]  flags_high;
    logic        added;
    logic [1:0]  com;
    logic [1:0]  next_set;
    logic [2:0]  kind0;
    logic [2:0]  kind1;
  } look_t;

  look_t look0;
  look_t look1;
  look_t look2;
  // The oldest stage's own added flag and symbol 0 kind are not needed, because
  // its COM looks ahead only
  /* verilator lint_off UNUSEDSIGNAL */
  look_t look3;
  /* verilator lint_on UNUSEDSIGNAL */
  look_t look_in;
  logic  look_shift;
  logic [2:0] look_os;
  logic  look_added;
  logic [7:0] look_flags_low;
  logic [7:0] look_flags_high;

  assign look_shift = loopback ? e2_valid : slot_delay[2];

  always_comb begin
    look_in = '0;
    look_in.valid = e2_valid;
    look_in.first = e2_first;
    look_in.copy = e2_copy;
    look_in.data = e2_sym[15:0];
    look_in.k = e2_k;
    look_in.flags = e2_flags0;
    look_in.flags[ST_ADDED] = 1'b0;
    look_in.flags_high = e2_flags1;
    look_in.added = e2_flags0[ST_ADDED];
    look_in.com = e2_com;
    look_in.next_set = e2_next_set;
    look_in.kind0 = e2_set_kind[0];
    look_in.kind1 = e2_set_kind[1];

    look_added = 1'b0;
    if (look3.com[0]) begin
      look_added = look3.kind1 == OS_SKP && look2.kind0 == OS_SKP
                   && (look2.added || (look2.kind1 == OS_SKP && look1.kind0 == OS_SKP
                       && (look1.added || (look1.kind1 == OS_SKP && look0.kind0 == OS_SKP && look0.added))));
    end else if (look3.com[1]) begin
      look_added = look2.kind0 == OS_SKP
                   && (look2.added || (look2.kind1 == OS_SKP && look1.kind0 == OS_SKP
                       && (look1.added || (look1.kind1 == OS_SKP && look0.kind0 == OS_SKP && look0.added))));
    end

    look_os = OS_NONE;
    if (look3.com[0]) begin
      if (look3.next_set[1]) begin
        look_os = look3.kind1;
      end else if (look0.kind0 == OS_TS1 || look0.kind0 == OS_TS2) begin
        look_os = look0.kind0;
      end
    end else if (look3.com[1]) begin
      if (look2.next_set[0]) begin
        look_os = look2.kind0;
      end else if (look0.kind1 == OS_TS1 || look0.kind1 == OS_TS2) begin
        look_os = look0.kind1;
      end
    end

    // STATUS PER SYMBOL
    // Code and disparity errors stay with their own symbol, because the
    // deskew can pair the two symbols into different MAC words. The other
    // conditions go with the COM of a set that starts on symbol 1.
    look_flags_low = look3.flags | {6'd0, look_added, 1'b0};
    look_flags_high = look3.flags_high;
    if (look_os != OS_NONE && !look3.com[0]) begin
      look_flags_high = look_flags_high | (look_flags_low & ~ERROR_FLAGS);
      look_flags_low = look_flags_low & ERROR_FLAGS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mode_128) begin
      look0 <= '0;
      look1 <= '0;
      look2 <= '0;
      look3 <= '0;
    end else if (look_shift) begin
      look0 <= look_in;
      look1 <= look0;
      look2 <= look1;
      look3 <= look2;
    end
  end

  // ==========================================================================
  // OUTPUT REGISTER (edge 3)
  // ==========================================================================

  // At Gen3 the second word of an entry waits a cycle to keep the line rate.
  // An entry read at Gen4 before a change to Gen3 can follow two cycles
  // behind, so the second word then goes at once.
  logic        second_pending;
  logic        second_wait;
  logic [15:0] second_data;
  logic [7:0]  second_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_copy <= 1'b0;
      rx_data <= 16'd0;
      rx_datak <= 2'd0;
      rx_start_block <= 1'b0;
      rx_sync_header <= 2'd0;
      rx_os <= OS_NONE;
      rx_status <= ST_GOOD;
      rx_status_high <= ST_GOOD;
      second_pending <= 1'b0;
      second_wait <= 1'b0;
      second_data <= 16'd0;
      second_flags <= 8'd0;
    end else begin
      rx_valid <= 1'b0;
      if (mode_128) begin
        rx_status_high <= ST_GOOD;
        rx_copy <= 1'b0;
        if (e2_valid) begin
          rx_valid <= 1'b1;
          rx_first <= e2_first;
          rx_data <= e2_sym[15:0];
          rx_datak <= 2'd0;
          rx_start_block <= e2_start;
          rx_sync_header <= e2_header;
          rx_os <= e2_os;
          rx_status <= pick_status(e2_flags0);
          second_pending <= 1'b1;
          second_wait <= !rate[0] && !(loopback ? loop_accept : eb_rd_valid);
          second_data <= e2_sym[31:16];
          second_flags <= e2_flags1;
        end else if (second_pending && second_wait) begin
          second_wait <= 1'b0;
        end else if (second_pending) begin
          second_pending <= 1'b0;
          rx_valid <= 1'b1;
          rx_first <= 1'b0;
          rx_data <= second_data;
          rx_start_block <= 1'b0;
          rx_sync_header <= 2'd0;
          rx_os <= OS_NONE;
          rx_status <= pick_status(second_flags);
        end
      end else if (look_shift) begin
        rx_valid <= look3.valid;
        rx_first <= look3.first;
        rx_copy <= look3.copy;
        rx_data <= look3.data;
        rx_datak <= look3.k;
        rx_start_block <= 1'b0;
        rx_sync_header <= 2'd0;
        rx_os <= look_os;
        rx_status <= pick_status(look_flags_low);
        rx_status_high <= pick_status(look_flags_high);
        second_pending <= 1'b0;
      end
    end
  end

endmodule
