module activity_window (
  input logic clk,
  input logic reset_n,
  input logic aligned_0,
  input logic aligned_1,
  input logic aligned_2,
  input logic aligned_3,
  input logic outputs_held,
  input logic tx_valid [8],
  input logic rx_valid [8],
  input logic [1:0] powerdown [4],
  input logic [1:0] eq_request [4],
  input logic [1:0] eq_response [4],
  input logic apb_clock,
  input logic apb_select,
  input logic apb_enable,
  input logic apb_ready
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
  int     l1_2_cycles [4];         // window cycles with phy_powerdown at 3, by port
  int     eq_requests [4];         // window cycles with a request from either lane, by port
  int     eq_responses [4];        // window cycles with a response to either lane, by port
  bit     eq_seen [4];             // a request or response since the first reset, by port
  int     apb_transfers = 0;
  bit     cdr_loss = 1'b0;
  bit     lane_reset_held [8];
  logic   in_window;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("activity_file=%s", dump_file));
    void'($value$plusargs("activity_settle=%d", settle_cycles));
    void'($value$plusargs("activity_cycles=%d", window_cycles));
    cdr_loss = $test$plusargs("cdr_loss");
  end

  assign in_window = opened >= 0 && cycle >= opened && cycle < opened + window_cycles;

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
    for (int port = 0; port < 4; port++)
      if (released && (eq_request[port] !== 2'b00 || eq_response[port] !== 2'b00))
        eq_seen[port] = 1'b1;
    if (in_window) begin
      for (int lane = 0; lane < 8; lane++) begin
        tx_words[lane] += int'(tx_valid[lane] === 1'b1);
        rx_words[lane] += int'(rx_valid[lane] === 1'b1);
      end
      for (int port = 0; port < 4; port++) begin
        l1_2_cycles[port] += int'(powerdown[port] === 2'd3);
        eq_requests[port] += int'(eq_request[port] !== 2'b00);
        eq_responses[port] += int'(eq_response[port] !== 2'b00);
      end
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
      for (int port = 0; port < 4; port++)
        $display("ACTIVITY port %0d: %0d cycles in L1.2, %0d with an equalization request, %0d with a response",
                 port, l1_2_cycles[port], eq_requests[port], eq_responses[port]);
      $display("ACTIVITY APB: %0d transfers", apb_transfers);
    end
  end

  // APB TRANSFERS IN THE WINDOW
  always @(posedge apb_clock)
    if (in_window && apb_select === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1)
      apb_transfers++;

  // LANE RESETS IN L1.2
  // With +cdr_loss the PHY of each lane whose port is in L1.2 when the window opens asserts
  // phy_rx_rst_n in the window's first cycle and holds it to the window's end, with the
  // recovered clock running, as after a loss of CDR lock. The design's port is forced rather
  // than the testbench's variable, so the release gives the pin back to the testbench.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    always @(posedge clk) begin
      if (cdr_loss && opened >= 0 && cycle == opened && powerdown[lane / 2] === 2'd3) begin
        hold_lane_reset(lane, 1'b1);
        lane_reset_held[lane] = 1'b1;
        $display("ACTIVITY lane %0d: phy_rx_rst_n asserted at cycle %0d", lane, cycle);
      end
      if (lane_reset_held[lane] && cycle == opened + window_cycles) begin
        hold_lane_reset(lane, 1'b0);
        lane_reset_held[lane] = 1'b0;
        $display("ACTIVITY lane %0d: phy_rx_rst_n released at cycle %0d", lane, cycle);
      end
    end
  end

  task automatic hold_lane_reset(int lane, bit hold);
    case ({hold, 3'(lane)})
      4'b1_000: force faenzal_tb.dut.phy_rx_rst_n_0 = 1'b0;
      4'b1_001: force faenzal_tb.dut.phy_rx_rst_n_1 = 1'b0;
      4'b1_010: force faenzal_tb.dut.phy_rx_rst_n_2 = 1'b0;
      4'b1_011: force faenzal_tb.dut.phy_rx_rst_n_3 = 1'b0;
      4'b1_100: force faenzal_tb.dut.phy_rx_rst_n_4 = 1'b0;
      4'b1_101: force faenzal_tb.dut.phy_rx_rst_n_5 = 1'b0;
      4'b1_110: force faenzal_tb.dut.phy_rx_rst_n_6 = 1'b0;
      4'b1_111: force faenzal_tb.dut.phy_rx_rst_n_7 = 1'b0;
      4'b0_000: release faenzal_tb.dut.phy_rx_rst_n_0;
      4'b0_001: release faenzal_tb.dut.phy_rx_rst_n_1;
      4'b0_010: release faenzal_tb.dut.phy_rx_rst_n_2;
      4'b0_011: release faenzal_tb.dut.phy_rx_rst_n_3;
      4'b0_100: release faenzal_tb.dut.phy_rx_rst_n_4;
      4'b0_101: release faenzal_tb.dut.phy_rx_rst_n_5;
      4'b0_110: release faenzal_tb.dut.phy_rx_rst_n_6;
      4'b0_111: release faenzal_tb.dut.phy_rx_rst_n_7;
      default: ;
    endcase
  endtask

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
  .rx_valid     (mac_rx_valid),
  .powerdown    (phy_powerdown),
  .eq_request   ('{dut.u_port0.eq_req_valid, dut.u_port1.eq_req_valid, dut.u_port2.eq_req_valid, dut.u_port3.eq_req_valid}),
  .eq_response  ('{dut.u_port0.eq_rsp_valid, dut.u_port1.eq_rsp_valid, dut.u_port2.eq_rsp_valid, dut.u_port3.eq_rsp_valid}),
  .apb_clock    (apb_pclk),
  .apb_select   (apb_psel),
  .apb_enable   (apb_penable),
  .apb_ready    (apb_pready)
);
