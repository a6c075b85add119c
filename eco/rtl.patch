Functional ECO 1 on release 1.0, RTL

- rx_aligner: at an 8b/10b loss of lock the tail pair keeps each wholly received code that is
  not zero, where release 1.0 kept only IDL codes.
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
index 5f6d7eb..cf7d5e6 100644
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
@@ -548,7 +546,7 @@ module rx_aligner (
   logic [2:0]  group_count;
   logic [19:0] tail_codes;             // pair above the last one taken, zero beyond the last word
   logic        tail_ready;
-  logic [1:0]  tail_idle;              // IDL codes of the tail pair, from the last cycle
+  logic [1:0]  tail_idle;              // codes of the tail pair that are not padding, from the last cycle
   logic [1:0]  tail_live;
   logic [12:0] flush_item [5];
   logic [4:0]  flush_live;
@@ -642,12 +640,12 @@ module rx_aligner (
   // TAIL PAIR AT THE FLUSH
   // A pair that lies wholly in the last PHY word is normally taken when the
   // next word arrives, which never happens at electrical idle. The flush takes
-  // it from the last window and keeps a code only when it is IDL, so the end
-  // of the EIOS is stored and the padding behind it is not. The second code
-  // needs offset 0, where all its bits were received. Nothing is taken with a
-  // pair still in the pipeline, because that pair is dropped. The window and
-  // offset change only with a pair in the pipeline, so the IDL compare is
-  // registered a cycle early.
+  // it from the last window. Behind the last line bit the PHY fills the word
+  // with zeros, and no 8b/10b code is zero, so a code is kept unless it is
+  // zero. The second code needs offset 0, where all its bits were received.
+  // Nothing is taken with a pair still in the pipeline, because that pair is
+  // dropped. The window and offset change only with a pair in the pipeline,
+  // so the compare is registered a cycle early.
   assign tail_codes = 20'({20'd0, comma_window[39:20]} >> offset);
   assign tail_ready = symbol_locked && prev_valid && !s1_valid && !s2_valid && !pair_valid;
   assign tail_live[0] = tail_ready && tail_idle[0];
@@ -657,8 +655,8 @@ module rx_aligner (
     if (!rst_n) begin
       tail_idle <= 2'b00;
     end else begin
-      tail_idle[0] <= is_idle(tail_codes[9:0]);
-      tail_idle[1] <= is_idle(tail_codes[9:0]) && is_idle(tail_codes[19:10]) && offset == 4'd0;
+      tail_idle[0] <= |tail_codes[9:0];
+      tail_idle[1] <= |tail_codes[19:10] && offset == 4'd0;
     end
   end
 
@@ -771,10 +769,6 @@ module rx_aligner (
     end
   end
 
-  function automatic logic is_idle(input logic [9:0] code);
-    return code == IDL_NEG || code == IDL_POS;
-  endfunction
-
   function automatic logic [44:0] pack_pair(input logic [12:0] low, input logic [12:0] high, input logic copy);
     logic [44:0] packed_entry;
     packed_entry = 45'd0;
