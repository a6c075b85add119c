module activity_window (
  input logic clk,
  input logic reset_n,
  input logic aligned_0,
  input logic aligned_1,
  input logic aligned_2,
  input logic aligned_3,
  input logic outputs_held,
  input logic tx_valid [8],
  input logic rx_valid [8]
);

  string  test_name = "workload";
  string  dump_file = "activity.saif";
  int     settle_cycles = 50;
  int     window_cycles = 1500;
  longint cycle = 0;
  longint opened = -1;
  bit     reset_seen = 1'b0;
  bit     released = 1'b0;
  logic   ready;
  int     tx_words [8];            // valid cycles inside the window, by lane
  int     rx_words [8];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("activity_file=%s", dump_file));
    void'($value$plusargs("activity_settle=%d", settle_cycles));
    void'($value$plusargs("activity_cycles=%d", window_cycles));
  end

  // WINDOW START
  // Full load starts once every port is aligned, partial load once port 0 is, and idle
  // once the testbench holds the outputs with every port in L1.2. Outputs start from random
  // values on a netlist, so only alignment after the first core reset counts.
  always_comb begin
    case (test_name)
      "workload": ready = aligned_0 === 1'b1 && aligned_1 === 1'b1 && aligned_2 === 1'b1 && aligned_3 === 1'b1;
      "partial": ready = aligned_0 === 1'b1;
      "idle": ready = outputs_held === 1'b1;
      default: ready = 1'b0;
    endcase
  end

  // DUMP WINDOW
  // $dumpoff has no effect in Verilator, whose SAIF file is written only when the dump is
  // closed, so the window ends by closing the dump. The file's DURATION still counts from time 0.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n === 1'b0)
      reset_seen <= 1'b1;
    if (reset_seen && reset_n === 1'b1)
      released <= 1'b1;
    if (opened < 0 && released && ready)
      opened <= cycle + 1 + (test_name == "idle" ? 0 : settle_cycles);
    if (opened >= 0 && cycle >= opened && cycle < opened + window_cycles)
      for (int lane = 0; lane < 8; lane++) begin
        tx_words[lane] += int'(tx_valid[lane] === 1'b1);
        rx_words[lane] += int'(rx_valid[lane] === 1'b1);
      end
    if (opened >= 0 && cycle == opened) begin
      $dumpfile(dump_file);
      $dumpvars;
      $display("ACTIVITY window open at %0.3f ns, cycle %0d", $realtime, cycle);
    end
    if (opened >= 0 && cycle == opened + window_cycles) begin
`ifdef VERILATOR
      $c("vlSymsp->_traceDumpClose();");
`else
      $dumpoff;
      $dumpflush;
`endif
      $display("ACTIVITY window closed at %0.3f ns, cycle %0d, %0d cycles", $realtime, cycle, window_cycles);
      for (int lane = 0; lane < 8; lane++)
        $display("ACTIVITY lane %0d: %0d transmit and %0d receive words", lane, tx_words[lane], rx_words[lane]);
    end
  end

endmodule

bind faenzal_tb activity_window u_activity_window (
  .clk          (core_clk),
  .reset_n      (core_rst_n),
  .aligned_0    (mac_aligned[0]),
  .aligned_1    (mac_aligned[1]),
  .aligned_2    (mac_aligned[2]),
  .aligned_3    (mac_aligned[3]),
  .outputs_held (hold_outputs),
  .tx_valid     (phy_tx_valid),
  .rx_valid     (mac_rx_valid)
);
