// Receive aligner on the recovered clock: comma and block alignment, SKP add and drop, elastic-buffer push.
module rx_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rate,            // synchronized
  input  logic        rx_enable,       // synchronized
  input  logic        elec_idle,       // synchronized
  input  logic [19:0] phy_rx_data,
  input  logic        phy_rx_valid,
  input  logic [5:0]  eb_fill,
  output logic        eb_push,
  output logic [44:0] eb_push_data,
  output logic        locked
);

  // ENTRY FIELDS
  localparam int FIRST = 44;           // first entry after lock or realignment
  localparam int ADDED = 43;           // SKP added in this set
  localparam int REMOVED = 42;         // SKP removed from this set
  localparam int REPEAT = 41;          // 8b/10b second code is a copy of the first
  localparam int START = 32;           // 128b/130b start of block
  localparam int HEADER = 33;          // 128b/130b sync header, two bits
  localparam int WAIT = 35;            // 8b/10b, two bits: line symbols that the entry's first code waited beyond a whole pair, plus one

  localparam logic [9:0] COM_NEG = 10'h17C;
  localparam logic [9:0] COM_POS = 10'h283;
  localparam logic [9:0] SKP_NEG = 10'h0BC;
  localparam logic [9:0] SKP_POS = 10'h343;

  // Header and first 31 line bits of EIEOS, bit 0 sent first
  localparam logic [32:0] EIEOS_GEN3 = 33'h1FC03FC01;
  localparam logic [32:0] EIEOS_GEN4 = 33'h1FFFC0001;

  localparam logic [31:0] SKP4 = 32'hAAAAAAAA;

  logic [19:0] word;
  logic        tick;
  logic [19:0] hist1;
  logic [15:0] hist2;
  logic [1:0]  hist_live;              // hist1 and hist2 hold words received since lock was last cleared
  logic        clear_q;
  logic [1:0]  rate_q;
  logic        clear;
  logic        mode_128;

  // PHY WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 20'd0;
      tick <= 1'b0;
      rate_q <= 2'd0;
    end else begin
      word <= phy_rx_data;
      tick <= phy_rx_valid;
      rate_q <= rate;
    end
  end

  // Lock is dropped on a rate change, in electrical idle and while disabled
  assign clear = !rx_enable || elec_idle || (rate != rate_q);
  assign mode_128 = rate_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist1 <= 20'd0;
      hist2 <= 16'd0;
    end else if (tick) begin
      hist1 <= word;
      hist2 <= hist1[15:0];
    end
  end

  // SEARCH HISTORY
  // The comma and EIEOS searches must not join bits from before electrical
  // idle to bits after it, so the history is cut in the first cycle of clear.
  // The idle is seen at least two cycles after the last word strobe, so a word
  // that arrives while clear is high belongs to the stream after the idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_live <= 2'b00;
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
      if (clear && !clear_q)
        hist_live <= {1'b0, tick};
      else if (tick)
        hist_live <= {hist_live[0], 1'b1};
    end
  end

  // ==========================================================================
  // 128B/130B BLOCK ALIGNMENT
  // ==========================================================================

  logic [47:0] window48;
  logic [15:0] eieos_hit;
  logic [15:0] eieos_hit_q;
  logic [32:0] eieos_pattern;
  logic        eieos_found;
  logic [3:0]  eieos_offset;
  logic        d2_found;
  logic [7:0]  d2_target;              // next header, window of the tick after realignment
  logic [7:0]  d2_check;               // next header, window of the realignment tick

  assign window48 = {word[15:0], hist1[15:0], hist2};
  assign eieos_pattern = rate_q[0] ? EIEOS_GEN4 : EIEOS_GEN3;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      eieos_hit[s] = (window48[s +: 33] == eieos_pattern);
    end
  end

  always_comb begin
    eieos_found = 1'b0;
    eieos_offset = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (eieos_hit_q[s]) begin
        eieos_found = 1'b1;
        eieos_offset = 4'(s);
      end
    end
  end

  // Detection takes two ticks, so at use the EIEOS header sits 32 bits below
  // the window and the block after it starts 98 bits above the window base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eieos_hit_q <= 16'd0;
      d2_found <= 1'b0;
      d2_target <= 8'd0;
      d2_check <= 8'd0;
    end else if (clear || !mode_128) begin
      eieos_hit_q <= 16'd0;
      d2_found <= 1'b0;
    end else if (tick) begin
      eieos_hit_q <= (&hist_live) ? eieos_hit : 16'd0;
      d2_found <= eieos_found;
      d2_target <= {4'd0, eieos_offset} + 8'd82;
      d2_check <= {4'd0, eieos_offset} + 8'd98;
    end
  end

  // EXTRACTION
  localparam logic [7:0] SKP_SYMBOL = 8'hAA;

  logic        block_locked;
  logic [7:0]  pos;                    // next unconsumed bit in window48
  logic [7:0]  hdr_pos;                // next sync header in window48
  logic [2:0]  word_idx;               // next word of the block
  logic        block_first;
  logic        skp_run;                // words up to the last emitted one are in a SKP set's run of 0xAA
  logic        run_word;               // the last emitted word is in that run
  logic        run_last;               // the last emitted word starts the group of SKP_END
  logic [2:0]  word_next;
  logic [17:0] shifted;
  logic        header_next;
  logic        room;
  logic        realign;
  logic        emit;
  logic        x_valid;
  logic [15:0] x_data;
  logic [1:0]  x_header;
  logic        x_start;
  logic        x_odd;
  logic        x_first;

  assign shifted = 18'(window48 >> pos[5:0]);
  assign header_next = (word_idx == 3'd0);
  assign room = header_next ? (pos < 8'd31) : (pos < 8'd33);
  assign realign = d2_found && (!block_locked || hdr_pos != d2_check);
  assign emit = tick && mode_128 && block_locked && room && !realign && !clear;

  // SKP SET LENGTH
  // A received SKP set holds 4 to 20 0xAA in groups of four, so the block ends
  // with the group that starts with SKP_END. The last emitted word decides, so
  // the index never waits on the shifter: in the run it alternates between 2
  // and 3, and after the first word of the SKP_END group it goes to 0 behind
  // one more word.
  assign run_word = x_start ? (x_header == 2'b01 && x_data[7:0] == SKP_SYMBOL) : skp_run;
  assign run_last = run_word && !x_odd && x_data[7:0] != SKP_SYMBOL;

  always_comb begin
    word_next = word_idx + 3'd1;
    if (run_last)
      word_next = 3'd0;
    else if (run_word && word_idx[0])
      word_next = 3'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_locked <= 1'b0;
      pos <= 8'd0;
      hdr_pos <= 8'd0;
      word_idx <= 3'd0;
      block_first <= 1'b0;
      skp_run <= 1'b0;
    end else if (clear || !mode_128) begin
      block_locked <= 1'b0;
      word_idx <= 3'd0;
      block_first <= 1'b0;
      skp_run <= 1'b0;
    end else if (tick) begin
      if (realign) begin
        block_locked <= 1'b1;
        pos <= d2_target;
        hdr_pos <= d2_target;
        word_idx <= 3'd0;
        block_first <= 1'b1;
        skp_run <= 1'b0;
      end else if (emit) begin
        word_idx <= word_next;
        block_first <= 1'b0;
        skp_run <= run_word && !run_last;
        if (header_next) begin
          pos <= pos + 8'd2;
          hdr_pos <= pos + 8'd114;
        end else if (run_last) begin
          hdr_pos <= pos;
        end else begin
          hdr_pos <= hdr_pos - 8'd16;
        end
      end else begin
        pos <= pos - 8'd16;
        hdr_pos <= hdr_pos - 8'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_data <= 16'd0;
      x_header <= 2'd0;
      x_start <= 1'b0;
      x_odd <= 1'b0;
      x_first <= 1'b0;
    end else begin
      x_valid <= emit;
      if (emit) begin
        x_data <= header_next ? shifted[17:2] : shifted[15:0];
        x_header <= shifted[1:0];
        x_start <= header_next;
        x_odd <= word_idx[0];
        x_first <= block_first;
      end
    end
  end

  // ENTRY ASSEMBLY
  logic [15:0] low_data;
  logic [1:0]  low_header;
  logic        low_start;
  logic        low_first;
  logic        entry_valid;
  logic [31:0] entry_data;
  logic [1:0]  entry_header;
  logic        entry_start;
  logic        entry_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_data <= 16'd0;
      low_header <= 2'd0;
      low_start <= 1'b0;
      low_first <= 1'b0;
    end else if (x_valid && !x_odd) begin
      low_data <= x_data;
      low_header <= x_header;
      low_start <= x_start;
      low_first <= x_first;
    end
  end

  assign entry_valid = x_valid && x_odd && !clear;
  assign entry_data = {x_data, low_data};
  assign entry_header = low_header;
  assign entry_start = low_start;
  assign entry_first = low_first;

  // SKP ADJUSTMENT, 128B/130B
  // The first entry of a SKP block is held while the entries of four more SKP
  // symbols behind it are counted, because the adjustment is decided only when
  // the run has ended (a set of twenty SKP symbols takes no add). The held
  // entry then leaves with its flags, followed by the counted entries as plain
  // copies, one more for an add and one fewer for a removal. Entries that
  // arrive meanwhile wait in a four-entry queue, which drains one entry a cycle
  // against at most one arrival every two cycles.
  //
  // The add or removal is chosen on the fill seen when the set's first entry
  // arrives, before the hold takes entries out of the write stream, with the
  // entries still queued here counted as stored. The centre is higher than
  // the read side's start fill by the pointer crossing delays each way, and
  // it covers the reads of a five-entry hold.
  localparam int QUEUE_DEPTH = 4;

  logic        entry_skp;
  logic        entry_skp4;
  logic        skp_held;               // a SKP set that is held and may be adjusted
  logic [3:0]  lock_entries;           // entries since lock, saturating
  logic [44:0] entry_packed;
  logic        hold_valid;
  logic [44:0] hold_data;
  logic [2:0]  hold_count;             // SKP entries counted behind the held one
  logic        absorb;
  logic        run_end;
  logic [2:0]  run_entries;
  logic        run_add;
  logic        run_remove;
  logic [44:0] run_first;
  logic        end_pending;
  logic [44:0] end_data;
  logic        enq_valid;
  logic [44:0] enq_data;
  logic [2:0]  enq_copies;
  logic [44:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_copies [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_pass;
  logic [2:0]  copies_left;
  logic        push_128;
  logic [44:0] push_data_128;
  logic [5:0]  fill_center;
  logic [6:0]  queued;                 // entries in the queue, with their copies
  logic [6:0]  fill_ahead;
  logic [6:0]  fill_at_set;            // fill_ahead at the set's first entry

  assign entry_skp = entry_start && entry_header == 2'b01 && entry_data == SKP4;
  assign entry_skp4 = !entry_start && entry_data == SKP4;

  // A set that comes before the buffer can have started reading passes
  // unheld and unadjusted. Its hold would stall the fill below the read
  // start and then release it in a burst, so the reads would start above
  // their start fill, and an add there would raise the latency further.
  assign skp_held = entry_skp && !clear && {2'd0, lock_entries} >= fill_center;

  always_ff @(posedge clk) begin
    if (!rst_n || !block_locked) begin
      lock_entries <= 4'd0;
    end else if (entry_valid && lock_entries != 4'd15) begin
      lock_entries <= lock_entries + 4'd1;
    end
  end

  always_comb begin
    entry_packed = 45'd0;
    entry_packed[31:0] = entry_data;
    entry_packed[START] = entry_start;
    entry_packed[HEADER +: 2] = entry_header;
    entry_packed[FIRST] = entry_first;
  end

  // Fill with the entries not yet written
  assign fill_center = rate_q[0] ? 6'd12 : 6'd11;

  always_comb begin
    queued = {4'd0, copies_left};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (3'(i) < queue_count)
        queued = queued + 7'd1 + {4'd0, queue_copies[i]};
    end
  end

  // Run end and adjustment, none when lock is lost
  always_comb begin
    absorb = hold_valid && entry_valid && entry_skp4 && hold_count < 3'd4;
    run_end = hold_valid && (clear || (entry_valid && !absorb));
    run_entries = hold_count + {2'd0, absorb};
    fill_ahead = {1'b0, eb_fill} + queued;
    run_add = !clear && fill_at_set < {1'b0, fill_center} && run_entries < 3'd4;
    run_remove = !clear && fill_at_set > {1'b0, fill_center} && run_entries != 3'd0;
    run_first = hold_data;
    run_first[ADDED] = run_add;
    run_first[REMOVED] = run_remove;
  end

  // Queue input: the held entry at the run end, the entry that ended the run
  // one cycle later, or an entry that passes straight on
  always_comb begin
    enq_valid = 1'b0;
    enq_data = entry_packed;
    enq_copies = 3'd0;
    if (run_end) begin
      enq_valid = 1'b1;
      enq_data = run_first;
      enq_copies = run_entries + {2'd0, run_add} - {2'd0, run_remove};
    end else if (end_pending) begin
      enq_valid = 1'b1;
      enq_data = end_data;
    end else if (entry_valid && !hold_valid && !skp_held) begin
      enq_valid = 1'b1;
    end
  end

  // Copies first, then the queue head. An entry that meets an empty queue
  // goes straight to the push register.
  assign queue_pop = copies_left == 3'd0 && queue_count != 3'd0;
  assign queue_pass = copies_left == 3'd0 && queue_count == 3'd0 && enq_valid;
  assign push_128 = copies_left != 3'd0 || queue_count != 3'd0 || enq_valid;
  assign push_data_128 = (copies_left != 3'd0) ? {13'd0, SKP4} : (queue_count != 3'd0) ? queue_data[0] : enq_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !mode_128) begin
      hold_valid <= 1'b0;
      hold_data <= 45'd0;
      hold_count <= 3'd0;
      end_pending <= 1'b0;
      end_data <= 45'd0;
      fill_at_set <= 7'd0;
    end else begin
      end_pending <= 1'b0;
      if (absorb) begin
        hold_count <= hold_count + 3'd1;
      end
      if (run_end) begin
        hold_valid <= 1'b0;
      end
      if (run_end && entry_valid && !absorb) begin
        end_pending <= !skp_held;
        end_data <= entry_packed;
      end
      if (entry_valid && skp_held && (!hold_valid || run_end)) begin
        hold_valid <= 1'b1;
        hold_data <= entry_packed;
        hold_count <= 3'd0;
        fill_at_set <= fill_ahead + (enq_valid ? 7'd1 + {4'd0, enq_copies} : 7'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mode_128) begin
      queue_count <= 3'd0;
      copies_left <= 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= 45'd0;
        queue_copies[i] <= 3'd0;
      end
    end else begin
      if (copies_left != 3'd0) begin
        copies_left <= copies_left - 3'd1;
      end else if (queue_pop) begin
        copies_left <= queue_copies[0];
      end else if (queue_pass) begin
        copies_left <= enq_copies;
      end
      if (queue_pop) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue_data[i] <= queue_data[i+1];
          queue_copies[i] <= queue_copies[i+1];
        end
      end
      if (enq_valid && !queue_pass) begin
        queue_data[queue_pop ? queue_count[1:0] - 2'd1 : queue_count[1:0]] <= enq_data;
        queue_copies[queue_pop ? queue_count[1:0] - 2'd1 : queue_count[1:0]] <= enq_copies;
      end
      queue_count <= queue_count + {2'd0, enq_valid && !queue_pass} - {2'd0, queue_pop};
    end
  end

  // ==========================================================================
  // 8B/10B COMMA ALIGNMENT
  // ==========================================================================

  logic [39:0] window40;
  logic [39:0] comma_window;           // window of the last tick, stable for four cycles
  logic [19:0] comma_hit;
  logic [19:0] comma_hit_q;
  logic        s1_valid;
  logic        s2_valid;
  logic        s2_found;
  logic [3:0]  s2_offset;
  logic        s2_high;                // K28.5 in the second code of its pair

  assign window40 = {word, hist1};

  always_comb begin
    for (int p = 0; p < 20; p++) begin
      comma_hit[p] = (window40[p +: 10] == COM_NEG) || (window40[p +: 10] == COM_POS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comma_window <= 40'd0;
      comma_hit_q <= 20'd0;
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= tick && !mode_128 && !clear && hist_live[0];
      if (tick) begin
        comma_window <= window40;
        comma_hit_q <= comma_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_found <= 1'b0;
      s2_offset <= 4'd0;
      s2_high <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !clear;
      s2_found <= 1'b0;
      for (int p = 19; p >= 0; p--) begin
        if (comma_hit_q[p]) begin
          s2_found <= 1'b1;
          s2_offset <= (p >= 10) ? 4'(p - 10) : 4'(p);
          s2_high <= (p >= 10);
        end
      end
    end
  end

  // SYMBOL LOCK
  // The first K28.5 sets the symbol boundary. K28.5 at another boundary moves
  // it only when seen there in two consecutive sets.
  logic        symbol_locked;
  logic [3:0]  offset;
  logic        candidate_valid;
  logic [3:0]  candidate;
  logic        lock_now;
  logic [3:0]  offset_use;
  logic [19:0] codes;
  logic        pair_valid;
  logic [9:0]  pair_code [2];
  logic [1:0]  pair_live;
  logic [1:0]  pair_first;
  logic [1:0]  pair_com;
  logic [1:0]  pair_skp;

  assign lock_now = s2_valid && s2_found
                    && (!symbol_locked || (candidate_valid && candidate == s2_offset && s2_offset != offset));
  assign offset_use = lock_now ? s2_offset : offset;
  assign codes = comma_window[{2'b00, offset_use} +: 20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_locked <= 1'b0;
      offset <= 4'd0;
      candidate_valid <= 1'b0;
      candidate <= 4'd0;
    end else if (clear || mode_128) begin
      // No candidate is kept without lock, so the flag then records a word
      // strobe since the loss, for the tail pair at the flush. A K28.5 found
      // in the cycle that clears lock still sets the boundary, since the lane
      // has lock from it, and its pair is taken and flushed.
      symbol_locked <= 1'b0;
      candidate_valid <= tick || (candidate_valid && !symbol_locked && !lock_now);
      if (lock_now)
        offset <= s2_offset;
    end else if (s2_valid && s2_found) begin
      if (lock_now) begin
        symbol_locked <= 1'b1;
        offset <= s2_offset;
        candidate_valid <= 1'b0;
      end else if (s2_offset != offset) begin
        candidate_valid <= 1'b1;
        candidate <= s2_offset;
      end else begin
        candidate_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_code[0] <= 10'd0;
      pair_code[1] <= 10'd0;
      pair_live <= 2'b00;
      pair_first <= 2'b00;
      pair_com <= 2'b00;
      pair_skp <= 2'b00;
    end else begin
      pair_valid <= s2_valid && (lock_now || symbol_locked);
      if (s2_valid) begin
        pair_code[0] <= codes[9:0];
        pair_code[1] <= codes[19:10];
        pair_live <= {1'b1, !(lock_now && s2_high)};
        pair_first <= {lock_now && s2_high, lock_now && !s2_high};
        pair_com[0] <= (codes[9:0] == COM_NEG) || (codes[9:0] == COM_POS);
        pair_com[1] <= (codes[19:10] == COM_NEG) || (codes[19:10] == COM_POS);
        pair_skp[0] <= (codes[9:0] == SKP_NEG) || (codes[9:0] == SKP_POS);
        pair_skp[1] <= (codes[19:10] == SKP_NEG) || (codes[19:10] == SKP_POS);
      end
    end
  end

  // SKP ADJUSTMENT, 8B/10B
  // A pair is processed when the next one arrives, so that a COM sees the two
  // symbols after it and a SKP sees whether the set ends with it. Removing
  // drops the second SKP, so a set keeps at least one. Adding is decided at
  // the set's last SKP, where its length is known, and repeats that SKP. A set
  // that already holds five takes none. Every SKP of a set has the same code,
  // so this gives the same symbols as repeating the first one. The added copy
  // carries the flag, and the decoder reports it on the word with the COM.
  // Symbols are then regrouped in pairs, and a symbol left over waits for the
  // next pair.
  logic        prev_valid;
  logic [9:0]  prev_code [2];
  logic [1:0]  prev_live;
  logic [1:0]  prev_first;
  logic [1:0]  prev_com;
  logic        prev_skp0;
  logic        prev_skp1;
  logic        pend_remove0;
  logic        pend_remove1;
  logic        run_active;             // the last symbol was a COM or a SKP of its set
  logic [2:0]  run_count;              // SKP symbols of the set so far
  logic        run_removed;            // the set has a SKP removed
  logic        run_active_next;
  logic [2:0]  run_count_next;
  logic        run_removed_next;
  logic        carry_valid;
  logic [12:0] carry;                  // {first, added, removed, code}
  logic [1:0]  carry_age;              // line symbols from the carried code to the newest code received
  logic        carry_real;             // the carried code is not a repeat
  logic        fill_high_8;
  logic        fill_low_8;
  logic        group_valid;
  logic        flush;
  logic [1:0]  ahead_live;             // symbols of the look-ahead pair
  logic        group_repeat0;
  logic        group_repeat1;
  logic        group_pend_remove0;
  logic        group_pend_remove1;
  logic [12:0] group_item [5];
  logic [4:0]  group_live;
  logic [12:0] group_seq [4];
  logic [1:0]  group_item_age [5];
  logic [4:0]  group_item_real;
  logic [1:0]  group_seq_age [4];
  logic [3:0]  group_seq_real;
  logic [1:0]  group_wait [2];
  logic [2:0]  group_count;
  logic [19:0] tail_word;              // last word before the loss
  logic [19:0] tail_codes;             // pair above the last one taken, zero beyond the last word
  logic [19:0] tail_pair;
  logic        tail_ready;
  logic [1:0]  tail_idle;              // codes of the tail pair that are not padding, from the last cycle
  logic [1:0]  tail_live;
  logic [12:0] flush_item [5];
  logic [4:0]  flush_live;
  logic [12:0] flush_seq [5];
  logic [2:0]  flush_count;
  logic        out_valid [3];
  logic [44:0] out_data [3];

  assign fill_high_8 = eb_fill > 6'd16;
  assign fill_low_8 = eb_fill < 6'd16;
  // When lock is lost the waiting pair is still stored, without look-ahead,
  // followed by the tail pair below, and a symbol left over is stored twice,
  // marked as a copy, so that the last set before electrical idle (EIOS)
  // reaches the buffer. A pair that is past the comma stage at the loss is
  // first taken as usual, and the flush waits for it, and for the second
  // entry of the last group to move down, since the flush writes all three
  // entries. Meanwhile lock is already clear and the waiting pair is valid, a
  // state that is otherwise never reached, so it marks the pending flush
  // without a register. No word that comes after the loss enters the comma
  // stage.
  assign flush = (symbol_locked ? clear : prev_valid) && !s2_valid && !pair_valid && !out_valid[1] && !mode_128;
  assign ahead_live = pair_valid ? pair_live : 2'b00;
  assign group_valid = (prev_valid && pair_valid && pair_first == 2'b00) || (flush && (prev_valid || carry_valid));

  always_comb begin
    logic com_first;
    logic com_second;
    logic set_first;
    logic set_second;
    logic skp0_in;
    logic skp1_in;
    logic active0;
    logic [2:0] count_mid;
    logic last0;
    logic last1;
    logic removed1;

    com_first = prev_live[0] && prev_com[0];
    com_second = prev_live[1] && prev_com[1] && !com_first;
    set_first = com_first && prev_live[1] && prev_skp1;
    set_second = com_second && ahead_live[0] && pair_skp[0];

    group_pend_remove0 = set_first && fill_high_8 && ahead_live[0] && pair_skp[0];
    group_pend_remove1 = set_second && fill_high_8 && ahead_live[1] && pair_skp[1];

    // Set length in received symbols
    skp0_in = prev_live[0] && prev_skp0 && run_active;
    active0 = prev_live[0] ? (com_first || skp0_in) : run_active;
    count_mid = run_count;
    if (prev_live[0]) begin
      count_mid = skp0_in ? run_count + 3'd1 : 3'd0;
    end
    skp1_in = prev_live[1] && prev_skp1 && active0;
    last0 = skp0_in && !(prev_live[1] && prev_skp1);
    last1 = skp1_in && !(ahead_live[0] && pair_skp[0]);
    removed1 = com_first ? group_pend_remove0 : run_removed;

    group_repeat0 = last0 && run_count < 3'd4 && fill_low_8 && !run_removed;
    group_repeat1 = last1 && count_mid < 3'd4 && fill_low_8 && !removed1;

    run_active_next = prev_live[1] ? (com_second || skp1_in) : active0;
    run_count_next = count_mid;
    if (prev_live[1]) begin
      run_count_next = skp1_in ? count_mid + 3'd1 : 3'd0;
    end
    run_removed_next = run_removed;
    if (com_second) begin
      run_removed_next = group_pend_remove1;
    end else if (com_first) begin
      run_removed_next = group_pend_remove0;
    end

    // Items in line order: carry, symbol 0, repeat of 0, symbol 1, repeat of 1
    group_item[0] = carry;
    group_item[1] = {prev_first[0], 1'b0, com_first && group_pend_remove0, prev_code[0]};
    group_item[2] = {3'b010, prev_code[0]};
    group_item[3] = {prev_first[1], 1'b0, com_second && group_pend_remove1, prev_code[1]};
    group_item[4] = {3'b010, prev_code[1]};
    group_live[0] = carry_valid;
    group_live[1] = prev_valid && prev_live[0] && !pend_remove0;
    group_live[2] = prev_valid && prev_live[0] && group_repeat0;
    group_live[3] = prev_valid && prev_live[1] && !pend_remove1;
    group_live[4] = prev_valid && prev_live[1] && group_repeat1;

    // Age of each item in line symbols before the newest code received. A
    // repeat is not from the line and takes its place from its neighbour.
    group_item_age[0] = carry_age;
    group_item_age[1] = {1'b0, prev_live[1]};
    group_item_age[2] = {1'b0, prev_live[1]};
    group_item_age[3] = 2'd0;
    group_item_age[4] = 2'd0;
    group_item_real = {1'b0, 1'b1, 1'b0, 1'b1, carry_real};

    group_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      group_seq[i] = 13'd0;
      group_seq_age[i] = 2'd0;
      group_seq_real[i] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      if (group_live[i] && group_count < 3'd4) begin
        group_seq[group_count[1:0]] = group_item[i];
        group_seq_age[group_count[1:0]] = group_item_age[i];
        group_seq_real[group_count[1:0]] = group_item_real[i];
        group_count = group_count + 3'd1;
      end
    end

    // The entry's wait sets how far the lane's words lag the line, which the
    // deskew allows for when it pairs markers after a new read start.
    for (int i = 0; i < 2; i++) begin
      if (group_seq_real[2*i])
        group_wait[i] = group_seq_age[2*i];
      else
        group_wait[i] = (group_seq_age[2*i+1] == 2'd3) ? 2'd3 : group_seq_age[2*i+1] + 2'd1;
    end
  end

  // TAIL PAIR AT THE FLUSH
  // A pair that lies wholly in the last PHY word is normally taken when the
  // next word arrives, which never happens at electrical idle. The flush takes
  // it from the last window. Behind the last line bit the PHY fills the word
  // with zeros, and no 8b/10b code is zero, so a code is kept unless it is
  // zero. The second code needs offset 0, where all its bits were received.
  // The window and offset change only with a pair in the pipeline, so the
  // compare is registered a cycle early. A word in the comma stage at the
  // flush is not part of it, but it has already moved the window, so the
  // tail pair is then read one word lower. At Gen2 the flush can also wait
  // past the next word strobe, which moves the last word into the lower half
  // of the window, and the flag in the candidate register then selects it.
  assign tail_word = (!symbol_locked && candidate_valid) ? comma_window[19:0] : comma_window[39:20];
  assign tail_codes = 20'({20'd0, tail_word} >> offset);
  assign tail_pair = s1_valid ? codes : tail_codes;
  assign tail_ready = prev_valid;
  assign tail_live[0] = tail_ready && tail_idle[0];
  assign tail_live[1] = tail_ready && tail_idle[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_idle <= 2'b00;
    end else begin
      tail_idle[0] <= |tail_codes[9:0];
      tail_idle[1] <= |tail_codes[19:10] && offset == 4'd0;
    end
  end

  // Flush sequence: carry, waiting pair, tail pair
  always_comb begin
    flush_item[0] = group_item[0];
    flush_item[1] = group_item[1];
    flush_item[2] = group_item[3];
    flush_item[3] = {3'b000, tail_pair[9:0]};
    flush_item[4] = {3'b000, tail_pair[19:10]};
    flush_live = {tail_live, group_live[3], group_live[1], group_live[0]};

    flush_count = 3'd0;
    for (int i = 0; i < 5; i++) begin
      flush_seq[i] = 13'd0;
    end
    for (int i = 0; i < 5; i++) begin
      if (flush_live[i]) begin
        flush_seq[flush_count] = flush_item[i];
        flush_count = flush_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid <= 1'b0;
      prev_code[0] <= 10'd0;
      prev_code[1] <= 10'd0;
      prev_live <= 2'b00;
      prev_first <= 2'b00;
      prev_com <= 2'b00;
      prev_skp0 <= 1'b0;
      prev_skp1 <= 1'b0;
      pend_remove0 <= 1'b0;
      pend_remove1 <= 1'b0;
      run_active <= 1'b0;
      run_count <= 3'd0;
      run_removed <= 1'b0;
      carry_valid <= 1'b0;
      carry <= 13'd0;
      carry_age <= 2'd0;
      carry_real <= 1'b0;
    end else if (flush || mode_128) begin
      prev_valid <= 1'b0;
      pend_remove0 <= 1'b0;
      pend_remove1 <= 1'b0;
      run_active <= 1'b0;
      run_count <= 3'd0;
      run_removed <= 1'b0;
      carry_valid <= 1'b0;
    end else if (pair_valid) begin
      prev_valid <= 1'b1;
      prev_code[0] <= pair_code[0];
      prev_code[1] <= pair_code[1];
      prev_live <= pair_live;
      prev_first <= pair_first;
      prev_com <= pair_com;
      prev_skp0 <= pair_skp[0];
      prev_skp1 <= pair_skp[1];
      if (pair_first != 2'b00) begin
        // Lock or realignment starts a new pairing at the K28.5
        carry_valid <= 1'b0;
        pend_remove0 <= 1'b0;
        pend_remove1 <= 1'b0;
        run_active <= 1'b0;
        run_count <= 3'd0;
        run_removed <= 1'b0;
      end else if (prev_valid) begin
        pend_remove0 <= group_pend_remove0;
        pend_remove1 <= group_pend_remove1;
        run_active <= run_active_next;
        run_count <= run_count_next;
        run_removed <= run_removed_next;
        carry_valid <= group_count[0];
        carry <= group_seq[group_count[1:0] - 2'd1];
        carry_age <= group_seq_age[group_count[1:0] - 2'd1][1] ? 2'd3 : group_seq_age[group_count[1:0] - 2'd1] + 2'd2;
        carry_real <= group_seq_real[group_count[1:0] - 2'd1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid[0] <= 1'b0;
      out_valid[1] <= 1'b0;
      out_valid[2] <= 1'b0;
      out_data[0] <= 45'd0;
      out_data[1] <= 45'd0;
      out_data[2] <= 45'd0;
    end else if (mode_128) begin
      out_valid[0] <= 1'b0;
      out_valid[1] <= 1'b0;
      out_valid[2] <= 1'b0;
    end else if (group_valid && flush) begin
      out_valid[0] <= flush_count != 3'd0;
      out_valid[1] <= flush_count >= 3'd3;
      out_valid[2] <= flush_count == 3'd5;
      out_data[0] <= pack_pair(flush_seq[0], (flush_count == 3'd1) ? flush_seq[0] : flush_seq[1], flush_count == 3'd1);
      out_data[1] <= pack_pair(flush_seq[2], (flush_count == 3'd3) ? flush_seq[2] : flush_seq[3], flush_count == 3'd3);
      out_data[2] <= pack_pair(flush_seq[4], flush_seq[4], 1'b1);
    end else if (group_valid) begin
      out_valid[0] <= group_count >= 3'd2;
      out_valid[1] <= group_count == 3'd4;
      out_valid[2] <= 1'b0;
      out_data[0] <= pack_pair(group_seq[0], group_seq[1], 1'b0);
      out_data[1] <= pack_pair(group_seq[2], group_seq[3], 1'b0);
      out_data[0][WAIT +: 2] <= group_wait[0];
      out_data[1][WAIT +: 2] <= group_wait[1];
    end else begin
      out_valid[0] <= out_valid[1];
      out_data[0] <= out_data[1];
      out_valid[1] <= out_valid[2];
      out_data[1] <= out_data[2];
      out_valid[2] <= 1'b0;
    end
  end

  function automatic logic [44:0] pack_pair(input logic [12:0] low, input logic [12:0] high, input logic copy);
    logic [44:0] packed_entry;
    packed_entry = 45'd0;
    packed_entry[9:0] = low[9:0];
    packed_entry[19:10] = high[9:0];
    packed_entry[REPEAT] = copy;
    packed_entry[FIRST] = low[12] || high[12];
    packed_entry[ADDED] = low[11] || high[11];
    packed_entry[REMOVED] = low[10] || high[10];
    return packed_entry;
  endfunction

  // ==========================================================================
  // PUSH REGISTER
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_push <= 1'b0;
      eb_push_data <= 45'd0;
      locked <= 1'b0;
    end else begin
      eb_push <= mode_128 ? push_128 : out_valid[0];
      eb_push_data <= mode_128 ? push_data_128 : out_data[0];
      locked <= mode_128 ? block_locked : symbol_locked;
    end
  end

endmodule
