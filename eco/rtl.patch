Functional ECO 1 on release 1.0, RTL

- rx_aligner: at an 8b/10b loss of lock the tail pair keeps each wholly received code that is
  not zero, where release 1.0 kept only IDL codes.
- rx_aligner: a pair that is past the comma stage when lock is lost is grouped as usual and
  then flushed, where release 1.0 dropped it. The tail pair is read from the last word received
  before the loss, one word lower when a word is in the comma stage at the flush, and from the
  lower half of the window when a word strobe came while the flush waited, which the otherwise
  unused candidate flag records while lock is clear.
- rx_aligner: a K28.5 found in the cycle that clears lock sets the symbol boundary and its pair
  is taken and flushed, where release 1.0 dropped it.
- lane_deskew: no 8b/10b pair is taken whose hold would start at a symbol that the held lane
  never delivered.

diff --git a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
index 49e239f..cec2c8a 100644
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -121,6 +121,8 @@ module lane_deskew #(
   logic        both_markers;
   logic        held_same [2];
   logic        held_pending [2];
+  logic        before_valid [2];           // the word ahead of the pending marker was delivered
+  logic        hold_gap [2];               // the hold would reach a symbol the lane never delivered
   logic [2:0]  pair_os;
   logic [PAST:0] pair_position [2];
   logic        pair_high_next [2];
@@ -375,7 +377,21 @@ module lane_deskew #(
     end
     pair_found = both_markers | held_pending[0] | held_pending[1];
     pair_os = held_pending[0] ? in_os[1] : in_os[0];
-    pair_take = ~drop & ~aligned & pair_found;
+
+    // A lane held back against a marker on symbol 1, with its own marker on
+    // symbol 0, starts at the symbol ahead of its marker. After a new lock
+    // the lane never delivered that symbol, so the pair is not taken and the
+    // port aligns on the next one, with both markers consumed to keep either
+    // from pairing with a later set.
+    for (int lane = 0; lane < 2; lane++) begin
+      before_valid[lane] = 1'b0;
+      for (int index = 1; index < PAST; index++) begin
+        before_valid[lane] = before_valid[lane] | (pending_word[lane][index] & past[lane][index][W_HIGH + S_VALID]);
+      end
+      hold_gap[lane] = (held_same[lane] & ~past[lane][0][W_HIGH + S_VALID]) |
+                       (held_pending[lane] & ~both_markers & os_high[1-lane] & pending_age[lane][0] & ~before_valid[lane]);
+    end
+    pair_take = ~drop & ~aligned & pair_found & ~hold_gap[0] & ~hold_gap[1];
 
     // At 128b/130b the lane held back delivers its own marker again beside
     // the other lane's marker, from a copy taken when the marker arrived.
@@ -759,7 +775,7 @@ module lane_deskew #(
       end
       if (drop)
         aligned <= 1'b0;
-      else if (slot & pair_found)
+      else if (slot & pair_take)
         aligned <= 1'b1;
 
       // At pairing both lanes deliver a marker of the paired set type, so the
diff --git a/rtl/rx_aligner.sv b/rtl/rx_aligner.sv
index 5f6d7eb..5d7a066 100644
--- a/rtl/rx_aligner.sv
+++ b/rtl/rx_aligner.sv
@@ -25,8 +25,6 @@ module rx_aligner (
   localparam logic [9:0] COM_POS = 10'h283;
   localparam logic [9:0] SKP_NEG = 10'h0BC;
   localparam logic [9:0] SKP_POS = 10'h343;
-  localparam logic [9:0] IDL_NEG = 10'h33C;
-  localparam logic [9:0] IDL_POS = 10'h0C3;
 
   // Header and first 31 line bits of EIEOS, bit 0 sent first
   localparam logic [32:0] EIEOS_GEN3 = 33'h1FC03FC01;
@@ -40,7 +38,6 @@ module rx_aligner (
   logic [15:0] hist2;
   logic [1:0]  rate_q;
   logic        clear;
-  logic        clear_q;
   logic        mode_128;
 
   // PHY WORD REGISTER
@@ -49,12 +46,10 @@ module rx_aligner (
       word <= 20'd0;
       tick <= 1'b0;
       rate_q <= 2'd0;
-      clear_q <= 1'b1;
     end else begin
       word <= phy_rx_data;
       tick <= phy_rx_valid;
       rate_q <= rate;
-      clear_q <= clear;
     end
   end
 
@@ -466,8 +461,14 @@ module rx_aligner (
       candidate_valid <= 1'b0;
       candidate <= 4'd0;
     end else if (clear || mode_128) begin
+      // No candidate is kept without lock, so the flag then records a word
+      // strobe since the loss, for the tail pair at the flush. A K28.5 found
+      // in the cycle that clears lock still sets the boundary, since the lane
+      // has lock from it, and its pair is taken and flushed.
       symbol_locked <= 1'b0;
-      candidate_valid <= 1'b0;
+      candidate_valid <= tick || (candidate_valid && !symbol_locked && !lock_now);
+      if (lock_now)
+        offset <= s2_offset;
     end else if (s2_valid && s2_found) begin
       if (lock_now) begin
         symbol_locked <= 1'b1;
@@ -492,7 +493,7 @@ module rx_aligner (
       pair_com <= 2'b00;
       pair_skp <= 2'b00;
     end else begin
-      pair_valid <= s2_valid && (symbol_locked || lock_now) && !clear;
+      pair_valid <= s2_valid && (lock_now || symbol_locked);
       if (s2_valid) begin
         pair_code[0] <= codes[9:0];
         pair_code[1] <= codes[19:10];
@@ -546,9 +547,11 @@ module rx_aligner (
   logic [4:0]  group_live;
   logic [12:0] group_seq [4];
   logic [2:0]  group_count;
+  logic [19:0] tail_word;              // last word before the loss
   logic [19:0] tail_codes;             // pair above the last one taken, zero beyond the last word
+  logic [19:0] tail_pair;
   logic        tail_ready;
-  logic [1:0]  tail_idle;              // IDL codes of the tail pair, from the last cycle
+  logic [1:0]  tail_idle;              // codes of the tail pair that are not padding, from the last cycle
   logic [1:0]  tail_live;
   logic [12:0] flush_item [5];
   logic [4:0]  flush_live;
@@ -562,8 +565,14 @@ module rx_aligner (
   // When lock is lost the waiting pair is still stored, without look-ahead,
   // followed by the tail pair below, and a symbol left over is stored twice,
   // marked as a copy, so that the last set before electrical idle (EIOS)
-  // reaches the buffer.
-  assign flush = clear && !clear_q && !mode_128;
+  // reaches the buffer. A pair that is past the comma stage at the loss is
+  // first taken as usual, and the flush waits for it, and for the second
+  // entry of the last group to move down, since the flush writes all three
+  // entries. Meanwhile lock is already clear and the waiting pair is valid, a
+  // state that is otherwise never reached, so it marks the pending flush
+  // without a register. No word that comes after the loss enters the comma
+  // stage.
+  assign flush = (symbol_locked ? clear : prev_valid) && !s2_valid && !pair_valid && !out_valid[1] && !mode_128;
   assign ahead_live = pair_valid ? pair_live : 2'b00;
   assign group_valid = (prev_valid && pair_valid && pair_first == 2'b00) || (flush && (prev_valid || carry_valid));
 
@@ -642,14 +651,19 @@ module rx_aligner (
   // TAIL PAIR AT THE FLUSH
   // A pair that lies wholly in the last PHY word is normally taken when the
   // next word arrives, which never happens at electrical idle. The flush takes
-  // it from the last window and keeps a code only when it is IDL, so the end
-  // of the EIOS is stored and the padding behind it is not. The second code
-  // needs offset 0, where all its bits were received. Nothing is taken with a
-  // pair still in the pipeline, because that pair is dropped. The window and
-  // offset change only with a pair in the pipeline, so the IDL compare is
-  // registered a cycle early.
-  assign tail_codes = 20'({20'd0, comma_window[39:20]} >> offset);
-  assign tail_ready = symbol_locked && prev_valid && !s1_valid && !s2_valid && !pair_valid;
+  // it from the last window. Behind the last line bit the PHY fills the word
+  // with zeros, and no 8b/10b code is zero, so a code is kept unless it is
+  // zero. The second code needs offset 0, where all its bits were received.
+  // The window and offset change only with a pair in the pipeline, so the
+  // compare is registered a cycle early. A word in the comma stage at the
+  // flush is not part of it, but it has already moved the window, so the
+  // tail pair is then read one word lower. At Gen2 the flush can also wait
+  // past the next word strobe, which moves the last word into the lower half
+  // of the window, and the flag in the candidate register then selects it.
+  assign tail_word = (!symbol_locked && candidate_valid) ? comma_window[19:0] : comma_window[39:20];
+  assign tail_codes = 20'({20'd0, tail_word} >> offset);
+  assign tail_pair = s1_valid ? codes : tail_codes;
+  assign tail_ready = prev_valid;
   assign tail_live[0] = tail_ready && tail_idle[0];
   assign tail_live[1] = tail_ready && tail_idle[1];
 
@@ -657,8 +671,8 @@ module rx_aligner (
     if (!rst_n) begin
       tail_idle <= 2'b00;
     end else begin
-      tail_idle[0] <= is_idle(tail_codes[9:0]);
-      tail_idle[1] <= is_idle(tail_codes[9:0]) && is_idle(tail_codes[19:10]) && offset == 4'd0;
+      tail_idle[0] <= |tail_codes[9:0];
+      tail_idle[1] <= |tail_codes[19:10] && offset == 4'd0;
     end
   end
 
@@ -667,8 +681,8 @@ module rx_aligner (
     flush_item[0] = group_item[0];
     flush_item[1] = group_item[1];
     flush_item[2] = group_item[3];
-    flush_item[3] = {3'b000, tail_codes[9:0]};
-    flush_item[4] = {3'b000, tail_codes[19:10]};
+    flush_item[3] = {3'b000, tail_pair[9:0]};
+    flush_item[4] = {3'b000, tail_pair[19:10]};
     flush_live = {tail_live, group_live[3], group_live[1], group_live[0]};
 
     flush_count = 3'd0;
@@ -700,7 +714,7 @@ module rx_aligner (
       run_removed <= 1'b0;
       carry_valid <= 1'b0;
       carry <= 13'd0;
-    end else if (clear || mode_128) begin
+    end else if (flush || mode_128) begin
       prev_valid <= 1'b0;
       pend_remove0 <= 1'b0;
       pend_remove1 <= 1'b0;
@@ -771,10 +785,6 @@ module rx_aligner (
     end
   end
 
-  function automatic logic is_idle(input logic [9:0] code);
-    return code == IDL_NEG || code == IDL_POS;
-  endfunction
-
   function automatic logic [44:0] pack_pair(input logic [12:0] low, input logic [12:0] high, input logic copy);
     logic [44:0] packed_entry;
     packed_entry = 45'd0;
