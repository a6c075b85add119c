Functional ECO 1 on release 1.0, bench and SRAM model hooks

- rates: a last stage that ends 8b/10b bursts in data codes at each line bit offset.
- rates: a stage after it that sends electrical idle into 8b/10b data bursts 0 to 3 recovered-clock
  cycles after a word strobe, at each line bit offset at Gen1 and Gen2, and one or two words after
  two SKP sets with added SKPs. The rates watchdog is 160000 cycles.
- rates: a last stage that drops the squelch out for one cycle four symbols ahead of a COM in a burst of
  TS1s or TS2s, then sends electrical idle 0 to 3 recovered-clock cycles after the word behind the one
  where the next COM starts, at each line bit offset at Gen1 and Gen2, so that at one phase the aligner
  finds the K28.5 of its new lock in the cycle that clears lock. It names the first symbol received
  before the idle that never reaches the MAC port. The rates watchdog goes to 200000 cycles.
- idle: the squelch chatter stage sends SKP sets into both lanes, checks port 0 symbols, and the
  deskew check takes a word on one lane only while aligned exactly when the port falls next cycle;
  the log SRAMs see no clock edge over the idle window.
- idle: a take-up search after a loss of alignment that finds no COM fails and names the symbols
  lost ahead of the take-up COM. The copy of an odd last symbol is matched with and without it.
- A run whose table files cannot be opened fails at once.

diff --git a/macros/fakeram_256x64.v b/macros/fakeram_256x64.v
index f913eb8..735fd99 100644
--- a/macros/fakeram_256x64.v
+++ b/macros/fakeram_256x64.v
@@ -13,6 +13,7 @@ module fakeram_256x64 (
   localparam int unsigned FAULT_KIND = 3;   // fault_kind code of this macro
 
   reg [63:0] mem [0:255];
+  integer    model_index = -1;
 
   // ACCESS
   always @(posedge clk) begin
@@ -30,4 +31,13 @@ module fakeram_256x64 (
     end
   end
 
+  // CLOCK EDGES
+  always @(posedge clk) begin
+    /* verilator lint_off BLKSEQ */
+    if (model_index < 0)
+      model_index = log_model_index($sformatf("%m"));
+    log_clock_edges[model_index] += 1;
+    /* verilator lint_on BLKSEQ */
+  end
+
 endmodule
diff --git a/tb/faenzal_tb.sv b/tb/faenzal_tb.sv
index 8ec8b8a..8407cdf 100644
--- a/tb/faenzal_tb.sv
+++ b/tb/faenzal_tb.sv
@@ -445,6 +445,20 @@ module faenzal_tb;
     $display("%s %s", now(), message);
   endfunction
 
+  // TABLE FILES
+  // A missing $readmemh file draws only a warning from the simulator and leaves the array at
+  // zero, which shows up thousands of cycles later as wrong template symbols. The paths are
+  // relative to the repository root, so a run started elsewhere stops here.
+  function automatic bit table_found(string file);
+    int handle = $fopen(file, "r");
+    if (handle == 0) begin
+      fail($sformatf("bench: cannot open %s, the run must start in the repository root", file));
+      return 1'b0;
+    end
+    $fclose(handle);
+    return 1'b1;
+  endfunction
+
   task automatic finish_run();
     if (figure_line_bits >= 0)
       $display("FIGURE gen4_line_bits_per_cycle %0d", figure_line_bits);
@@ -1584,6 +1598,14 @@ module faenzal_tb;
   int     loop_filler [8];            // line bit offset of every burst, -1 for a random one
   int     tail_bursts [8];            // 8b/10b bursts whose last code pair lay in the last PHY word
   int     filler_forced [8];          // bit offset of the next burst, -1 for a random one
+  bit     pf_cut_armed [8];           // end the line after the next transmit word of two data codes
+  bit     pf_cut [8];                 // the line has ended, and the rest of the transmit burst is dropped
+  int     data_tails [8][20];         // bursts that ended in data codes, by line bit offset
+  int     idle_phase [8];             // 8b/10b: electrical idle at this phase of the PHY word, -1 for none
+  longint idle_from_bit [8];          // and once the FIFO has delivered this many bits
+  int     idle_skp_words [8];         // or this many words after the second SKP set, 0 for no SKP set
+  int     line_skp_sets [8];          // SKP sets on the line in this burst
+  longint line_skp_end [8];           // FIFO bit index behind the last SKP on the line
   longint pf_bursts [8];
   longint pf_burst_cycle [8];
   longint pf_pad_from [8];
@@ -1672,6 +1694,8 @@ module faenzal_tb;
       if (phy_tx_elec_idle[source] === 1'b1) begin
         if (pf_state[m] != 0)
           pf_burst_end[m] = 1'b1;
+        pf_cut[m] = 1'b0;
+      end else if (pf_cut[m]) begin
       end else if (phy_tx_valid[source] === 1'b1) begin
         if (pf_state[m] == 0) begin
           pf_state[m] = 1;
@@ -1699,6 +1723,7 @@ module faenzal_tb;
           skp_added[m] = 0;
           skp_added_at[m].delete();
           skp_after_com[m] = 1'b0;
+          line_skp_sets[m] = 0;
           rx_reference_start(m);
           // words of the last burst may still be draining; the checker then goes on from them to the new lock
           if (rx_blocks[m].size() == 0 && rx_symbols[m].size() <= 1)
@@ -1712,12 +1737,24 @@ module faenzal_tb;
           if (width == 20 && b % 10 == 9)
             line_code_sent(m, phy_tx_data[source][b-9 +: 10]);
         end
+        // well past the training sets, so the line ends in data
+        if (pf_cut_armed[m] && width == 20 && pf_write[m] >= pf_filler[m] + 20 * 24 &&
+            data_code(phy_tx_data[source][9:0]) && data_code(phy_tx_data[source][19:10])) begin
+          pf_cut_armed[m] = 1'b0;
+          pf_cut[m] = 1'b1;
+          pf_burst_end[m] = 1'b1;
+          data_tails[m][pf_filler[m]]++;
+        end
         if (pf_fill(m) > 8000)
           fail($sformatf("bench: loopback FIFO of lane %0d overflows", m));
       end
     end
   endfunction
 
+  function automatic bit data_code(logic [9:0] code);
+    return decode_valid[code] && !decode_symbol[code][8];
+  endfunction
+
   // The first SKP after a COM is repeated at the line. K28.0 has equal ones and zeros, so every copy keeps the
   // running disparity.
   function automatic void line_code_sent(int m, logic [9:0] code);
@@ -1735,6 +1772,11 @@ module faenzal_tb;
         end
       end
     end
+    if (is_skp) begin
+      if (skp_after_com[m])
+        line_skp_sets[m]++;
+      line_skp_end[m] = pf_write[m];
+    end
     skp_after_com[m] = code == control_negative[COM] || code == ~control_negative[COM];
   endfunction
 
@@ -1780,6 +1822,14 @@ module faenzal_tb;
       if (rx_squelch[m] != 0 && width == 20)
         rx_force_idle[m] = 1'b1;
     end
+    if (idle_phase[m] >= 0 && pf_state[m] == 2 && pf_strobe[m] % period == idle_phase[m] && idle_due(m)) begin
+      if (!ref_locked[m])
+        fail($sformatf("bench: lane %0d has no lock at the electrical idle of phase %0d", m, idle_phase[m]));
+      rx_force_idle[m] = 1'b1;
+      idle_phase[m] = -1;
+    end
+    if (pf_state[m] == 2 && ref_locked[m] && squelch_dropout_cycle(m))
+      rx_reference_lock_lost(m);
     if (pf_state[m] == 2 && pf_strobe[m] % period == 0) begin
       // the filler leaves the tail of the last transmit word short of a PHY word; zeros fill it
       if (pf_burst_end[m] && pf_fill(m) > 0 && pf_fill(m) < width) begin
@@ -1819,11 +1869,24 @@ module faenzal_tb;
       ref_locked[m] = 1'b0;
       ref_seeded[m] = 1'b0;
       rx_pending[m].delete();
-      if (checks_on)
+      if (checks_on && !squelch_dropout_cycle(m))
         rx_check_reset(m);
     end
   endfunction
 
+  // FIFO words are 20 bits from the start of the burst, so the idle after a SKP set counts from the end of the word
+  // that holds the set's last bit.
+  function automatic bit idle_due(int m);
+    if (idle_skp_words[m] == 0)
+      return pf_read[m] >= idle_from_bit[m];
+    return line_skp_sets[m] >= 2 && pf_read[m] >= (line_skp_end[m] + 19) / 20 * 20 + 20 * idle_skp_words[m];
+  endfunction
+
+  // An 8b/10b squelch dropout in the middle of a burst, as opposed to the squelch at its start
+  function automatic bit squelch_dropout_cycle(int m);
+    return rx_force_idle[m] && rx_squelch[m] == 0 && pf_rate[m] < 2 && phy_lane_sel[m] === 2'd0;
+  endfunction
+
   // RECEIVE REFERENCE
   function automatic void rx_reference_start(int lane);
     ref_bit_index[lane] = -pf_filler[lane];
@@ -1835,24 +1898,38 @@ module faenzal_tb;
   endfunction
 
   function automatic void rx_reference_end(int lane);
-    rx_symbol_t copy;
     if (pf_rate[lane] < 2 && pf_filler[lane] % 10 == 0)
       tail_bursts[lane]++;
     rx_flush_pending(lane, 1'b1);
-    if (pf_rate[lane] < 2 && rx_symbols[lane].size() != 0) begin
-      copy = rx_symbols[lane][$];
-      copy.last_copy = 1'b1;
-      copy.status = 0;
-      copy.code = 0;
-      copy.resync_point = 1'b0;
-      rx_symbols[lane].push_back(copy);
-    end
+    if (pf_rate[lane] < 2)
+      rx_push_last_copy(lane);
     ref_locked[lane] = 1'b0;
     drain_deadline[lane] = cycle + ((pf_rate[lane] == 3) ? 90 : (pf_rate[lane] == 2) ? 110 : (pf_rate[lane] == 1) ? 180 : 300);
     drain_deadline_start[lane] = cycle - 200;
     drain_burst[lane] = pf_bursts[lane];
   endfunction
 
+  // The words received before a dropout are still delivered, as at the end of a burst, and the symbols after it are
+  // taken from the COM of the new lock (Faenzal-PCS interface, Alignment). The word of the idle cycle is not received.
+  function automatic void rx_reference_lock_lost(int lane);
+    rx_flush_pending(lane, 1'b1);
+    rx_push_last_copy(lane);
+    ref_locked[lane] = 1'b0;
+    ref_seeded[lane] = 1'b0;
+  endfunction
+
+  function automatic void rx_push_last_copy(int lane);
+    rx_symbol_t copy;
+    if (rx_symbols[lane].size() == 0 || rx_symbols[lane][$].last_copy)
+      return;
+    copy = rx_symbols[lane][$];
+    copy.last_copy = 1'b1;
+    copy.status = 0;
+    copy.code = 0;
+    copy.resync_point = 1'b0;
+    rx_symbols[lane].push_back(copy);
+  endfunction
+
   // Words received before electrical idle are still delivered, the EIOS included.
   longint drain_deadline [8];
   longint drain_deadline_start [8];
@@ -2355,6 +2432,9 @@ module faenzal_tb;
           index++;
         in_skp = 1'b0;
       end
+      if (index < rx_symbols[lane].size() && rx_symbols[lane][index].last_copy &&
+          !symbol_is(rx_symbols[lane][index], value, control))
+        index++;
       if (index >= rx_symbols[lane].size() || !symbol_is(rx_symbols[lane][index], value, control))
         return 1'b0;
       if (rx_symbols[lane][index].code == 3)
@@ -2748,6 +2828,28 @@ module faenzal_tb;
       rxc_in_block[lane] = 1'b0;
   endfunction
 
+  // Whether the symbols ahead of the reference symbol at index, SKP left out, are those delivered since the fall word.
+  // The copy of an odd last symbol comes only when the aligner held one, and it has the value of the symbol before it,
+  // so the match is tried without the copy and with it.
+  function automatic bit fall_seen_before(int lane, int index);
+    for (int take_copy = 0; take_copy < 2; take_copy++) begin
+      int k = rxc_fall_seen[lane].size() - 1;
+      bit same = 1'b1;
+      for (int j = index - 1; j >= 0 && k >= 0 && same; j--) begin
+        if (rx_symbols[lane][j].control && rx_symbols[lane][j].value == SKP)
+          continue;
+        if (rx_symbols[lane][j].last_copy && take_copy == 0)
+          continue;
+        if ({rx_symbols[lane][j].control, rx_symbols[lane][j].value} != rxc_fall_seen[lane][k])
+          same = 1'b0;
+        k--;
+      end
+      if (same)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // The held words that a loss of alignment drops can hold a COM, so the first COM left in the reference is not
   // always the one delivered. The take-up COM is the first one whose preceding symbols, SKP left out, are those
   // delivered since the fall word, within the largest hold (23 words). Returns -1 when none fits.
@@ -2755,27 +2857,58 @@ module faenzal_tb;
     int need = rxc_fall_seen[lane].size();
     int ahead = 0;
     for (int i = 0; i < rx_symbols[lane].size() && ahead - need <= 50; i++) begin
-      if (rx_symbols[lane][i].resync_point && ahead >= need) begin
-        bit same = 1'b1;
-        int k = need - 1;
-        for (int j = i - 1; j >= 0 && k >= 0; j--) begin
-          if (rx_symbols[lane][j].control && rx_symbols[lane][j].value == SKP)
-            continue;
-          if ({rx_symbols[lane][j].control, rx_symbols[lane][j].value} != rxc_fall_seen[lane][k]) begin
-            same = 1'b0;
-            break;
-          end
-          k--;
-        end
-        if (same)
-          return i;
-      end
+      if (rx_symbols[lane][i].resync_point && ahead >= need && fall_seen_before(lane, i))
+        return i;
       if (!(rx_symbols[lane][i].control && rx_symbols[lane][i].value == SKP))
         ahead++;
     end
     return -1;
   endfunction
 
+  // The words that a fall drops come before those delivered after it, so a take-up COM that the delivered symbols
+  // do not lead to means that symbols between them were lost, as at a loss of lock that follows the fall. The
+  // missing symbols are counted back from the first COM left in the reference, and the lane is taken up there.
+  function automatic void fall_take_up_missing(int lane);
+    int com = -1;
+    int index;
+    int missing = 0;
+    for (int i = 0; i < rx_symbols[lane].size() && com < 0; i++)
+      if (rx_symbols[lane][i].resync_point)
+        com = i;
+    if (com < 0)
+      return;
+    index = com;
+    while (index > 0 && missing < 8) begin
+      index--;
+      if (rx_symbols[lane][index].last_copy || rx_symbols[lane][index].control && rx_symbols[lane][index].value == SKP)
+        continue;
+      missing++;
+      if (fall_seen_before(lane, index)) begin
+        fail($sformatf("lane %0d: %0d symbols lost ahead of the take-up COM, the first %02x K %0d (symbol %0d)", lane,
+                       missing, rx_symbols[lane][index].value, rx_symbols[lane][index].control,
+                       rx_symbols[lane][index].tag));
+        return;
+      end
+    end
+    fail($sformatf("lane %0d: the %0d symbols delivered since a loss of alignment lead to no COM within the hold", lane,
+                   rxc_fall_seen[lane].size()));
+  endfunction
+
+  // A COM word of a new lock with symbols received before the loss of lock still ahead of it in the reference, which
+  // would otherwise pass for the repeat of an earlier marker
+  function automatic void lock_loss_missing(int lane);
+    int missing = -1;
+    for (int i = 0; i + 1 < rx_symbols[lane].size() && !rx_symbols[lane][i].resync_point && missing < 0; i++)
+      if (rx_symbols[lane][i].last_copy && rx_symbols[lane][i + 1].resync_point)
+        missing = i;
+    if (missing <= 0)
+      return;
+    fail($sformatf("lane %0d: %0d symbols received before lock was lost never reached the MAC port, the first %02x K %0d",
+                   lane, missing, rx_symbols[lane][0].value, rx_symbols[lane][0].control));
+    repeat (missing + 1)
+      void'(rx_symbols[lane].pop_front());
+  endfunction
+
   // 8b/10b: one received word of two symbols.
   // Inside a SKP set the elastic buffer reports its adjustment on the COM word, and an aligned port reports the
   // deskew's on the padded words and on the word delivered in place of removed symbols.
@@ -2811,6 +2944,8 @@ module faenzal_tb;
         return;
       end
     end
+    if (!rxc_resync[lane] && mac_rx_datak[lane][0] && mac_rx_data[lane][7:0] == COM && !word8b_continues(lane))
+      lock_loss_missing(lane);
     if (!rxc_resync[lane] && repeat_window(lane) && !word8b_continues(lane) && rx_repeat8b(lane)) begin
       repeat_seen(lane);
       skp_word = 1'b0;
@@ -2832,6 +2967,8 @@ module faenzal_tb;
         end
         if (rxc_fall_search[lane]) begin
           int index = fall_take_up_index(lane);
+          if (index < 0)
+            fall_take_up_missing(lane);
           /* verilator unroll_disable */
           for (int i = 0; i < index; i++)
             void'(rx_symbols[lane].pop_front());
@@ -2861,6 +2998,10 @@ module faenzal_tb;
         rxc_in_skp[lane] = 1'b0;
         set_ended = 1'b1;
       end
+      // the copy of an odd last symbol comes only when the aligner held one
+      if (rx_symbols[lane].size() != 0 && rx_symbols[lane][0].last_copy &&
+          {control, value} != {rx_symbols[lane][0].control, rx_symbols[lane][0].value})
+        void'(rx_symbols[lane].pop_front());
       if (rx_symbols[lane].size() == 0) begin
         fail($sformatf("lane %0d: symbol %02x K %0d with none sent", lane, value, control));
         return;
@@ -3008,8 +3149,14 @@ module faenzal_tb;
 
   // DESKEW CHECK
   // With the port aligned, both lanes deliver in the same cycles, and words that the partner sent together come together.
+  // A word on one lane only is allowed as the cause of a fall, so mac_aligned must be low in the next cycle
+  // (Faenzal-PCS interface, Deskew and alignment status).
   longint aligned_cycles [4];
+  bit     one_lane_word [4];          // a word on one lane only in the last cycle, with the port aligned
   function automatic void deskew_cycle(int p);
+    if (one_lane_word[p] && mac_aligned[p] === 1'b1)
+      fail($sformatf("port %0d aligned, but mac_rx_valid differed between its lanes in the cycle before", p));
+    one_lane_word[p] = 1'b0;
     if (mac_aligned[p] === 1'b1 && !aligned_before[p])
       aligned_rise[p] = cycle;
     aligned_before[p] = mac_aligned[p] === 1'b1;
@@ -3023,7 +3170,7 @@ module faenzal_tb;
       aligned_cycles[p]++;
       if (mac_rx_valid[2*p] !== mac_rx_valid[2*p+1] && !lane_handed[2*p] && !lane_handed[2*p+1] &&
           alt_gnt[2*p] !== 1'b1 && alt_gnt[2*p+1] !== 1'b1 && phy_lane_sel[2*p] === 2'd0 && phy_lane_sel[2*p+1] === 2'd0)
-        fail($sformatf("port %0d aligned, but mac_rx_valid differs between its lanes", p));
+        one_lane_word[p] = 1'b1;
       else if (rxc_tag_valid[2*p] && rxc_tag_valid[2*p+1] && !rx_ignore[2*p] && !rx_ignore[2*p+1]) begin
         if (rxc_tag[2*p] != rxc_tag[2*p+1] || (port_rate[p] >= 2 && rxc_tag_start[2*p] != rxc_tag_start[2*p+1]))
           fail($sformatf("port %0d aligned, but its lanes deliver partner %s %0d and %0d together%s", p,
@@ -4509,6 +4656,7 @@ module faenzal_tb;
   // RUN: IDLE
   task automatic run_idle();
     int enables;
+    int unsigned log_edges [LOG_MODELS];
     apply_resets(60);
     for (int p = 0; p < 4; p++)
       enter_l1(p, 2);
@@ -4517,11 +4665,20 @@ module faenzal_tb;
     wait_cycles(40);
     held_signature = output_signature();
     enables = enable_count;
+    log_edges = log_clock_edges;
     hold_outputs = 1'b1;
     wait_cycles(3000);
     hold_outputs = 1'b0;
     if (enable_count != enables)
       fail($sformatf("%0d SRAM enables while every port is in L1.2", enable_count - enables));
+
+    // The logs' clock gates stop their clocks with no record or APB access due. The gates are open in core reset, so
+    // both SRAMs have seen edges by now.
+    if (log_models != 2)
+      fail($sformatf("bench: %0d equalization log SRAMs saw a clock edge before the idle window, expected 2", log_models));
+    for (int i = 0; i < log_models && i < LOG_MODELS; i++)
+      if (log_clock_edges[i] != log_edges[i])
+        fail($sformatf("%0d clock edges at %s on idle cycles", log_clock_edges[i] - log_edges[i], log_model_name[i]));
     apb_expect(12'h024, 32'h2 << 13, 32'h3 << 13, "PORT_STATUS L1 substate");
   endtask
 
@@ -4877,6 +5034,9 @@ module faenzal_tb;
     end
     buffer_overflow();
     loopback_8b10b();
+    data_tails_stage();
+    idle_phases_stage();
+    first_com_stage();
   endtask
 
   // RUN STAGE: ELASTIC BUFFER OVERFLOW
@@ -5005,15 +5165,302 @@ module faenzal_tb;
     end
   endtask
 
+  // RUN STAGE: 8B/10B BURSTS ENDING IN DATA
+  // Port 1 sends into port 0 at Gen1 and port 3 into port 2 at Gen2. The line into each receive lane ends after a
+  // transmit word of two data codes, at each line bit offset, and the PHY fills its last word with zeros. Words
+  // received before electrical idle are still delivered, and the aligner keeps each code of the last PHY word that
+  // was wholly received (Faenzal-PCS interface, Alignment). Every code on the line is whole, the last one included,
+  // which at offsets 1 to 9 straddles the last two PHY words, so the drain check needs all of them on the MAC port in
+  // order. The code that straddles the end of the last word at offsets 11 to 19 is zero fill, and any fill code
+  // delivered fails the symbol check.
+  // Lane 0 of each port starts with TS1s and lane 1 with TS2s, and no SKP set follows, so no markers pair and the
+  // ports stay unaligned. A loss of alignment would drop held words, and the check would take each lane up only at
+  // its next COM.
+  task automatic data_tails_stage();
+    int receivers [4] = '{0, 1, 4, 5};
+    longint checked [4];
+    longint start;
+    bit waiting;
+    bit aligned [2];
+    set_rate(1, 0);
+    foreach (receivers[i]) begin
+      lane_plan(receivers[i] ^ 2, 0, 0, 0);
+      plan_k_symbols[receivers[i] ^ 2] = 1'b0;
+    end
+    for (int offset = 0; offset < 20; offset++) begin
+      foreach (receivers[i]) begin
+        filler_forced[receivers[i]] = offset;
+        pf_cut_armed[receivers[i]] = 1'b1;
+        checked[i] = rx_words_checked[receivers[i]];
+        plan_queue[receivers[i] ^ 2].delete();
+        plan_queue[receivers[i] ^ 2].push_back(1 + i % 2);
+        plan_queue[receivers[i] ^ 2].push_back(1 + i % 2);
+      end
+      @(negedge core_clk);
+      foreach (receivers[i])
+        tx_run[receivers[i] ^ 2] = 1'b1;
+      start = cycle;
+      aligned = '{1'b0, 1'b0};
+      do begin
+        @(negedge core_clk);
+        waiting = 1'b0;
+        foreach (receivers[i]) begin
+          if (!pf_cut_armed[receivers[i]])
+            tx_run[receivers[i] ^ 2] = 1'b0;
+          waiting |= pf_cut_armed[receivers[i]] || pf_state[receivers[i]] != 0 || drain_deadline[receivers[i]] >= 0;
+        end
+        for (int k = 0; k < 2; k++)
+          aligned[k] |= mac_aligned[2 * k] === 1'b1;
+      end while (waiting && cycle < start + 2000);
+      stop_lanes(1);
+      stop_lanes(3);
+      for (int k = 0; k < 2; k++)
+        if (aligned[k])
+          fail($sformatf("port %0d aligned with TS1s on lane 0 and TS2s on lane 1", 2 * k));
+      foreach (receivers[i])
+        if (data_tails[receivers[i]][offset] == 0 || rx_words_checked[receivers[i]] < checked[i] + 20)
+          fail($sformatf("bench: lane %0d ended no checked burst in data codes at line bit offset %0d", receivers[i],
+                         offset));
+    end
+    foreach (receivers[i]) begin
+      filler_forced[receivers[i]] = -1;
+      pf_cut_armed[receivers[i]] = 1'b0;
+    end
+    check_error_counters(0);
+    check_error_counters(2);
+  endtask
+
+  // RUN STAGE: ELECTRICAL IDLE AT EACH PHASE OF THE PHY WORD
+  // The set-up of the stage above, but the line runs on, and electrical idle comes in the middle of a data burst,
+  // d recovered-clock cycles after the strobe of the last word received, for d from 0 to 3 (0 is the next strobe, whose
+  // word is not received). It stays until the burst has drained. At d = 0, 1 and 2 the aligner loses lock with a word
+  // in one of its three pipeline stages (at d = 0 the word that is not received), and at d = 3 with none. Every code
+  // wholly received before the idle must reach the MAC port in order (Faenzal-PCS interface, Alignment), which the
+  // symbol check and the drain check see. Both lanes of port 0 at Gen1 and of port 2 at Gen2 run at once, lane 1 two
+  // cycles later in the word than lane 0, so that each port takes every phase at each line bit offset and each lane
+  // every phase at half of the offsets.
+  // In the last cases lane 0 of each port sends two SKP sets four words apart, and the idle comes one or two words
+  // after the second. The recovered clock runs 3% slow, and 160 data words go ahead of the first set, so the elastic
+  // buffer has drifted below its centre and the first set takes an added SKP. The first add leaves a symbol over.
+  // Two words after the second set, that set takes an add too, so the group that repeats its last SKP holds four
+  // symbols and the aligner writes two entries in one cycle, just ahead of its flush. One word after it, the last
+  // SKP pair of the set is still waiting at the flush, which stores it with the symbol over and no add.
+  int idle_cases_failed;              // cases of the stage with errors
+
+  task automatic idle_cut(int offset, int phase, int skp_words);
+    int receivers [$];
+    int errors = error_count;
+    longint checked [4];
+    longint added [4];
+    real ppm [4];
+    longint start;
+    bit waiting;
+    bit aligned [2];
+    if (skp_words == 0)
+      receivers = '{0, 1, 4, 5};
+    else
+      receivers = '{0, 4};
+    foreach (receivers[i]) begin
+      int n = receivers[i];
+      filler_forced[n] = offset;
+      idle_phase[n] = (phase + 2 * (n % 2)) % 4;
+      idle_skp_words[n] = skp_words;
+      idle_from_bit[n] = offset + 20 * 36;
+      checked[i] = rx_words_checked[n];
+      added[i] = rx_skp_added[n];
+      ppm[i] = rx_ppm[n];
+      plan_queue[n ^ 2].delete();
+      plan_queue[n ^ 2].push_back(1 + n % 2);
+      plan_queue[n ^ 2].push_back(1 + n % 2);
+      if (skp_words != 0) begin
+        rx_ppm[n] = -30000.0;
+        repeat (160)
+          plan_queue[n ^ 2].push_back(0);
+        plan_queue[n ^ 2].push_back(3);
+        repeat (4)
+          plan_queue[n ^ 2].push_back(0);
+        plan_queue[n ^ 2].push_back(3);
+      end
+    end
+    @(negedge core_clk);
+    foreach (receivers[i])
+      tx_run[receivers[i] ^ 2] = 1'b1;
+    start = cycle;
+    aligned = '{1'b0, 1'b0};
+    do begin
+      @(negedge core_clk);
+      waiting = 1'b0;
+      foreach (receivers[i]) begin
+        int n = receivers[i];
+        if (rx_force_idle[n])
+          tx_run[n ^ 2] = 1'b0;
+        if (rx_force_idle[n] && pf_state[n] == 0)
+          rx_force_idle[n] = 1'b0;
+        waiting |= idle_phase[n] >= 0 || rx_force_idle[n] || pf_state[n] != 0 || drain_deadline[n] >= 0;
+      end
+      for (int k = 0; k < 2; k++)
+        aligned[k] |= mac_aligned[2 * k] === 1'b1;
+    end while (waiting && cycle < start + 3000);
+    stop_lanes(1);
+    stop_lanes(3);
+    for (int k = 0; k < 2; k++)
+      if (aligned[k])
+        fail($sformatf("port %0d aligned with TS1s on lane 0 and TS2s on lane 1", 2 * k));
+    foreach (receivers[i]) begin
+      int n = receivers[i];
+      if (idle_phase[n] >= 0 || rx_force_idle[n] || rx_words_checked[n] < checked[i] + 20)
+        fail($sformatf("bench: lane %0d had no checked burst with electrical idle at phase %0d, line bit offset %0d", n,
+                       (phase + 2 * (n % 2)) % 4, offset));
+      if (skp_words != 0 && rx_skp_added[n] < added[i] + skp_words)
+        fail($sformatf("bench: lane %0d took %0d SKP adds in the two sets before electrical idle, expected %0d", n,
+                       rx_skp_added[n] - added[i], skp_words));
+      idle_phase[n] = -1;
+      idle_skp_words[n] = 0;
+      rx_force_idle[n] = 1'b0;
+      rx_ppm[n] = ppm[i];
+    end
+    if (error_count != errors) begin
+      string after = skp_words == 0 ? "no SKP set" : $sformatf("%0d words after the SKP sets", skp_words);
+      idle_cases_failed++;
+      note($sformatf("idle phase stage: %0d errors at phase %0d of lane 0, line bit offset %0d, %s",
+                     error_count - errors, phase, offset, after));
+    end
+  endtask
+
+  task automatic idle_phases_stage();
+    int skp_offsets [2] = '{0, 13};
+    idle_cases_failed = 0;
+    note("idle phase stage: 56 cases of electrical idle in a data burst");
+    for (int offset = 0; offset < 20; offset++)
+      for (int phase = 0; phase < 2; phase++)
+        idle_cut(offset, phase + 2 * (offset % 2), 0);
+    foreach (skp_offsets[i])
+      for (int words = 1; words <= 2; words++)
+        for (int phase = 0; phase < 4; phase++)
+          idle_cut(skp_offsets[i], phase, words);
+    note($sformatf("idle phase stage: %0d of 56 cases with errors", idle_cases_failed));
+    for (int n = 0; n < 8; n++)
+      filler_forced[n] = -1;
+    check_error_counters(0);
+    check_error_counters(2);
+  endtask
+
+  // RUN STAGE: ELECTRICAL IDLE AT THE COM OF A NEW LOCK
+  // The set-up of the stage above, with TS1s or TS2s back to back. The squelch drops out for one recovered-clock cycle
+  // about four symbols ahead of the sixth COM, and electrical idle comes d recovered-clock cycles after the strobe of
+  // the PHY word behind the one where the sixth COM starts, for d from 0 to 3. Lock is lost at the dropout and taken
+  // again at the sixth COM, which the aligner finds in the offset stage with the word behind it. At d = 1 that happens in
+  // the cycle that clears lock. The lane has symbol lock from the new K28.5, and the words received before each loss
+  // are still delivered, the code pair of the last word included (Faenzal-PCS interface, Alignment), so the COM and
+  // every code after it up to the idle must reach the MAC port, behind the words received before the dropout.
+  // The elastic buffer is still draining the words before the dropout when the new lock is lost, so it goes on
+  // reading. A burst that loses its first lock before the buffer has filled to its centre is never read, so the
+  // stage does not start from an unlocked lane. The symbol check sees a wrong symbol, and the drain check counts the
+  // missing ones, so the first missing symbol is named here, just before the drain check.
+  int first_com_cases_failed;         // cases of the stage with errors
+  bit dropout_done [8];
+
+  task automatic first_com_dropout(int lane, longint from_bit);
+    longint limit = cycle + 3000;
+    while ((pf_state[lane] != 2 || pf_read[lane] < from_bit) && cycle < limit)
+      @(posedge phy_rx_clk[lane]);
+    if (cycle >= limit)
+      return;
+    squelch_dropout(lane);
+    dropout_done[lane] = 1'b1;
+  endtask
+
+  function automatic void first_com_missing(int lane, int offset, int phase);
+    foreach (rx_symbols[lane][i])
+      if (rx_symbols[lane][i].burst == drain_burst[lane] && !rx_symbols[lane][i].last_copy) begin
+        fail($sformatf("lane %0d: symbol %0d (%02x K %0d) received before electrical idle never reached the MAC port, COM at line bit offset %0d, electrical idle at phase %0d",
+                       lane, rx_symbols[lane][i].tag, rx_symbols[lane][i].value, rx_symbols[lane][i].control, offset, phase));
+        return;
+      end
+  endfunction
+
+  task automatic first_com_cut(int offset, int phase);
+    int receivers [4] = '{0, 1, 4, 5};
+    int errors = error_count;
+    bit drained [4];
+    longint start;
+    bit waiting;
+    foreach (receivers[i]) begin
+      int n = receivers[i];
+      filler_forced[n] = offset;
+      idle_phase[n] = (phase + 2 * (n % 2)) % 4;
+      idle_skp_words[n] = 0;
+      idle_from_bit[n] = ((offset + 160 * 5) / 20 + 2) * 20;
+      dropout_done[n] = 1'b0;
+      drained[i] = 1'b0;
+      plan_queue[n ^ 2].delete();
+      repeat (8)
+        plan_queue[n ^ 2].push_back(1 + n % 2);
+    end
+    @(negedge core_clk);
+    foreach (receivers[i])
+      tx_run[receivers[i] ^ 2] = 1'b1;
+    fork
+      first_com_dropout(0, offset + 160 * 4 + 120);
+      first_com_dropout(1, offset + 160 * 4 + 120);
+      first_com_dropout(4, offset + 160 * 4 + 120);
+      first_com_dropout(5, offset + 160 * 4 + 120);
+    join_none
+    start = cycle;
+    do begin
+      @(negedge core_clk);
+      waiting = 1'b0;
+      foreach (receivers[i]) begin
+        int n = receivers[i];
+        if (idle_phase[n] < 0 && rx_force_idle[n])
+          tx_run[n ^ 2] = 1'b0;
+        if (idle_phase[n] < 0 && rx_force_idle[n] && pf_state[n] == 0)
+          rx_force_idle[n] = 1'b0;
+        if (!drained[i] && drain_deadline[n] >= 0 && cycle + 2 >= drain_deadline[n]) begin
+          drained[i] = 1'b1;
+          first_com_missing(n, offset, (phase + 2 * (n % 2)) % 4);
+        end
+        waiting |= idle_phase[n] >= 0 || rx_force_idle[n] || pf_state[n] != 0 || drain_deadline[n] >= 0;
+      end
+    end while (waiting && cycle < start + 3000);
+    stop_lanes(1);
+    stop_lanes(3);
+    foreach (receivers[i]) begin
+      int n = receivers[i];
+      if (!dropout_done[n] || idle_phase[n] >= 0 || rx_force_idle[n] || !drained[i])
+        fail($sformatf("bench: lane %0d had no burst with a dropout and electrical idle at phase %0d, line bit offset %0d",
+                       n, (phase + 2 * (n % 2)) % 4, offset));
+      idle_phase[n] = -1;
+      rx_force_idle[n] = 1'b0;
+    end
+    if (error_count != errors) begin
+      first_com_cases_failed++;
+      note($sformatf("new lock stage: %0d errors at phase %0d of lane 0, line bit offset %0d", error_count - errors,
+                     phase, offset));
+    end
+  endtask
+
+  task automatic first_com_stage();
+    first_com_cases_failed = 0;
+    note("new lock stage: 40 cases of electrical idle at the COM of a new lock");
+    for (int offset = 0; offset < 20; offset++)
+      for (int phase = 0; phase < 2; phase++)
+        first_com_cut(offset, phase + 2 * (offset % 2));
+    note($sformatf("new lock stage: %0d of 40 cases with errors", first_com_cases_failed));
+    for (int n = 0; n < 8; n++)
+      filler_forced[n] = -1;
+    check_error_counters(0);
+    check_error_counters(2);
+  endtask
+
   // RUN STAGE: SQUELCH CHATTER
   // The squelch of receive lane 0 drops out for one recovered-clock cycle in the middle of an 8b/10b burst, at each
   // phase of the PHY word strobe, and again 320 cycles later, with no COM on the line in between. Lock is lost at the
   // first dropout, and words received without lock are dropped, so every word that the lane delivers afterwards was
   // received before it, until the lane locks again on the next COM. At Gen1 a word reaches the MAC port within 216
   // cycles plus the deskew hold, at most the 7-word window (Faenzal-PCS interface, Alignment and Receive latency), so
-  // the first word after 272 cycles must be the one that holds the COM of the new lock. Port 0's symbol checks are
-  // off for the stage, because the check of lane 1 does not yet pick its stream up correctly after the port loses
-  // alignment.
+  // the first word after 272 cycles must be the one that holds the COM of the new lock. The words received before the
+  // dropout are checked as they drain, and the port falls when lane 0 runs dry.
   task automatic squelch_dropout(int lane);
     repeat (2) @(posedge phy_rx_clk[lane]);
     rx_force_idle[lane] = 1'b1;
@@ -5021,11 +5468,12 @@ module faenzal_tb;
     rx_force_idle[lane] = 1'b0;
   endtask
 
-  // One SKP set into lane 0 and none into lane 1, so that the port does not pair markers while lane 0 locks again.
+  // One SKP set into both lanes, so that the port pairs the markers while lane 0 locks again.
   task automatic send_one_skp_set(int source);
     plan_skp_interval[source] = 0;
     plan_skp_interval[source ^ 1] = 0;
     plan_queue[source].push_back(3);
+    plan_queue[source ^ 1].push_back(3);
   endtask
 
   task automatic wait_com_word(int lane, longint from, longint limit, string when);
@@ -5047,8 +5495,6 @@ module faenzal_tb;
     join
     for (int p = 0; p < 2; p++)
       wait_aligned(p, 1500);
-    rx_ignore[0] = 1'b1;
-    rx_ignore[1] = 1'b1;
     send_one_skp_set(source);
     while (plan_queue[source].size() != 0)
       @(negedge core_clk);
@@ -5071,10 +5517,6 @@ module faenzal_tb;
     for (int p = 0; p < 2; p++)
       stop_lanes(p);
     wait_cycles(600);
-    for (int n = 0; n < 2; n++) begin
-      rx_check_reset(n);
-      rx_ignore[n] = 1'b0;
-    end
     for (int p = 0; p < 2; p++)
       check_error_counters(p);
   endtask
@@ -5535,6 +5977,8 @@ module faenzal_tb;
     int prior;
     logic [31:0] table_words [0:1023];
     apply_resets(60);
+    if (!table_found("tests/cases/eq_table.hex"))
+      finish_run();
     $readmemh("tests/cases/eq_table.hex", table_words);
     loop_source[0] = 2;
     loop_source[1] = 3;
@@ -6707,6 +7151,13 @@ module faenzal_tb;
       pf_state[n] = 0;
       pf_rate[n] = 0;
       filler_forced[n] = -1;
+      pf_cut_armed[n] = 1'b0;
+      pf_cut[n] = 1'b0;
+      foreach (data_tails[n][f])
+        data_tails[n][f] = 0;
+      idle_phase[n] = -1;
+      idle_skp_words[n] = 0;
+      line_skp_sets[n] = 0;
       rx_delivered_min[n] = 1 << 30;
       skp_extra[n] = 0;
       skp_sets_left[n] = 0;
@@ -6812,6 +7263,7 @@ module faenzal_tb;
       aligned_posedge_prev[p] = 1'b0;
       port_disturbed_until[p] = 0;
       words_disagree_prev[p] = 1'b0;
+      one_lane_word[p] = 1'b0;
       aligned_losses[p] = 0;
       repeat_deadline[p] = -1;
       skew_walk_active[p] = 1'b0;
@@ -6823,6 +7275,7 @@ module faenzal_tb;
     case (test_name)
       "workload": watchdog_cycles = 40000;
       "idle": watchdog_cycles = 20000;
+      "rates": watchdog_cycles = 200000;
       default: watchdog_cycles = 60000;
     endcase
   endfunction
@@ -6838,6 +7291,8 @@ module faenzal_tb;
     trace_eq = $test$plusargs("trace_eq");
     void'($value$plusargs("error_print_limit=%d", error_print_limit));
     build_code_tables();
+    if (!table_found("tests/cases/templates.hex") || !table_found("tests/cases/regs.hex"))
+      finish_run();
     $readmemh("tests/cases/templates.hex", default_templates);
     $readmemh("tests/cases/regs.hex", register_table);
     configure();
diff --git a/tb/sram_activity_pkg.sv b/tb/sram_activity_pkg.sv
index 0e19ca3..5c18946 100644
--- a/tb/sram_activity_pkg.sv
+++ b/tb/sram_activity_pkg.sv
@@ -3,4 +3,21 @@ package sram_activity_pkg;
   int unsigned enable_count = 0;   // SRAM clock edges with an enable high, all models
   int unsigned fault_kind = 0;     // 0 none, 1 fakeram7_256x32, 2 fakeregfile_32x46, 3 fakeram_256x64
 
+  // CLOCK EDGES AT THE 256X64 MODELS
+  // Each model takes an index at its first clock edge and names itself, because the bench cannot look into the
+  // design, which may be a flat netlist.
+  localparam int LOG_MODELS = 4;
+  int unsigned log_models = 0;
+  string       log_model_name [LOG_MODELS];
+  int unsigned log_clock_edges [LOG_MODELS];
+
+  function automatic int log_model_index(string name);
+    if (log_models == LOG_MODELS)
+      return LOG_MODELS - 1;
+    log_model_name[log_models] = name;
+    log_clock_edges[log_models] = 0;
+    log_models++;
+    return log_models - 1;
+  endfunction
+
 endpackage
