`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real RX_PERIOD = 0.9997;          // recovered clocks at +300 ppm
  localparam int  CORE_RESET_CYCLES = 50;      // minimum lengths, Faenzal-PCS interface, Resets
  localparam int  APB_RESET_CYCLES = 8;
  localparam int  LANE_RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 300;

  string sequence_name = "power_up";
  int    unknown_total = 0;
  int    checks = 0;
  bit    rx_run [8];

  `include "reset_x_dut.svh"

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      phy_rx_clk[lane] = 1'b0;
      #(0.07 * lane);
      forever begin
        #(RX_PERIOD / 2.0);
        if (rx_run[lane] || phy_rx_clk[lane])
          phy_rx_clk[lane] = ~phy_rx_clk[lane];
      end
    end
  end

  // QUIET INPUTS
  // Every input is known from time 0: lanes idle, MAC in electrical idle, APB idle.
  task automatic quiet_inputs();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    for (int lane = 0; lane < 8; lane++) begin
      rx_run[lane] = 1'b1;
      phy_rx_rst_n[lane] = 1'b0;
      phy_rx_data[lane] = '0;
      phy_rx_valid[lane] = 1'b0;
      phy_rx_elec_idle[lane] = 1'b1;
      mac_tx_data[lane] = '0;
      mac_tx_datak[lane] = '0;
      mac_tx_valid[lane] = 1'b0;
      mac_tx_start_block[lane] = 1'b0;
      mac_tx_sync_header[lane] = '0;
      mac_tx_os[lane] = '0;
      mac_tx_elec_idle[lane] = 1'b1;
      alt_req[lane] = 1'b0;
      alt_sel[lane] = 1'b0;
    end
    for (int port = 0; port < 4; port++) begin
      pm_clkreq_n[port] = 1'b0;
      mac_rate[port] = 2'd0;
      mac_powerdown[port] = 2'd2;
      mac_l1_substate[port] = 2'd0;
      mac_eq_phase[port] = 2'd0;
    end
  endtask

  // CHECKS
  // Each unknown output is printed once for each step of a sequence and counted at every cycle.
  string reported [$];

  task automatic unknown_output(string when, string name, int bits, string value);
    string key = {when, " ", name};
    unknown_total += bits;
    foreach (reported[index])
      if (reported[index] == key)
        return;
    reported.push_back(key);
    $display("FAIL reset_x %s %s: %s = %s at %0.3f ns", sequence_name, when, name, value, $realtime);
  endtask

  task automatic check_cycles(string when, int cycles);
    int unknown_before = unknown_total;
    repeat (cycles) begin
      @(negedge core_clk);
      check_outputs(when);
      checks++;
    end
    if (unknown_total == unknown_before)
      $display("PASS reset_x %s %s: no unknown control output in %0d cycles", sequence_name, when, cycles);
    else
      $display("FAIL reset_x %s %s: %0d unknown control output bits in %0d cycles", sequence_name, when,
               unknown_total - unknown_before, cycles);
  endtask

  // RESET SEQUENCES
  // Asserted together from power-up, each released after its own minimum length.
  task automatic reset_all(bit lane_resets);
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
        check_cycles("during core reset", 1);
        core_rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        if (lane_resets)
          repeat (LANE_RESET_CYCLES) @(negedge phy_rx_clk[0]);
        for (int lane = 0; lane < 8; lane++)
          phy_rx_rst_n[lane] = 1'b1;
      end
    join
    @(negedge apb_pclk);
  endtask

  // The recovered clock may stop during a lane reset.
  task automatic lane_reset_alone(int lane);
    @(negedge phy_rx_clk[lane]);
    phy_rx_rst_n[lane] = 1'b0;
    rx_run[lane] = 1'b0;
    repeat (20) @(negedge core_clk);
    rx_run[lane] = 1'b1;
    repeat (LANE_RESET_CYCLES) @(negedge phy_rx_clk[lane]);
    phy_rx_rst_n[lane] = 1'b1;
  endtask

  task automatic apb_reset_alone();
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic core_reset_alone();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
    check_cycles("during core reset alone", 1);
    core_rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    quiet_inputs();
    // Icarus compares strings wrongly in a case statement, so the sequences are chosen by if.
    if (sequence_name == "power_up") begin
      reset_all(1'b1);
      check_cycles("after the power-up resets", CHECK_CYCLES);
      lane_reset_alone(3);
      check_cycles("after lane 3 reset alone with its clock stopped", CHECK_CYCLES);
      apb_reset_alone();
      check_cycles("after APB reset alone", CHECK_CYCLES);
      core_reset_alone();
      check_cycles("after core reset alone", CHECK_CYCLES);
    end else if (sequence_name == "core_and_apb") begin
      // The core reset also resets every lane's receive domain.
      for (int lane = 0; lane < 8; lane++)
        phy_rx_rst_n[lane] = 1'b1;
      reset_all(1'b0);
      check_cycles("after core and APB resets, lane resets never asserted", CHECK_CYCLES);
    end else if (sequence_name == "mbist") begin
      mbist_mode = 1'b1;
      reset_all(1'b1);
      check_cycles("after the power-up resets with mbist_mode high", CHECK_CYCLES);
    end else if (sequence_name == "handover") begin
      // Handed-over lanes stay with their controllers through a core reset.
      alt_req[2] = 1'b1;
      alt_req[5] = 1'b1;
      alt_sel[5] = 1'b1;
      reset_all(1'b1);
      check_cycles("after the power-up resets with lanes 2 and 5 requested", CHECK_CYCLES);
    end else begin
      $display("FAIL reset_x: no sequence %s", sequence_name);
      unknown_total++;
    end
    $display("reset_x %s: %0d cycles checked, %0d unknown bits", sequence_name, checks, unknown_total);
    $finish;
  end

endmodule
