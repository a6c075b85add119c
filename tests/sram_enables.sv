module sram_enables (
  input logic clock,
  input logic enable
);

  string  path;
  int     port = -1;                // owner of a port SRAM
  int     lane = -1;                // elastic-buffer lane within its port
  int     log_ports [2] = '{-1, -1};
  bit     recovered;                // write side of an elastic buffer
  bit     reference_edge [8];
  longint accesses = 0;             // edges of the SRAM's own clock with the enable high
  longint window_accesses = 0;
  longint window_edges = 0;         // edges of the SRAM's own clock
  longint idle_cycles = 0;          // idle edges of the free-running reference clock
  longint idle_enables = 0;
  longint window_idle_cycles = 0;
  longint window_idle_enables = 0;
  longint first_idle_enable = -1;   // core cycle

  function automatic int digit_after(string text, string key);
    for (int at = 0; at + key.len() < text.len(); at++)
      if (text.substr(at, at + key.len() - 1) == key)
        return int'(text.getc(at + key.len())) - int'("0");
    return -1;
  endfunction

  function automatic bit contains(string text, string key);
    for (int at = 0; at + key.len() <= text.len(); at++)
      if (text.substr(at, at + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // OWNER FROM THE INSTANCE PATH
  // Netlist paths keep the RTL names (u_port2, u_lane1, u_log_b), with escaped separators.
  initial begin
    path = $sformatf("%m");
    port = digit_after(path, "u_port");
    lane = digit_after(path, "u_lane");
    recovered = contains(path, "u_write_enables");
    if (contains(path, "u_log_a"))
      log_ports = '{0, 1};
    else if (contains(path, "u_log_b"))
      log_ports = '{2, 3};
  end

  // IDLE CYCLES
  // A port's SRAMs are idle while the port is in L1.2 and APB is quiet, since a template access
  // is the only work that the interface allows them there. A log is idle while APB is quiet and
  // neither of its ports has sent a request or had a response, since it writes only records of
  // those and is read only over APB. Cycles count from the release of the first core reset,
  // because a netlist starts from random flop values.
  function automatic bit idle();
    bit apb_quiet = faenzal_tb.apb_psel === 1'b0;
    if (!faenzal_tb.u_activity_window.released)
      return 1'b0;
    if (log_ports[0] >= 0)
      return apb_quiet && !faenzal_tb.u_activity_window.eq_seen[log_ports[0]]
             && !faenzal_tb.u_activity_window.eq_seen[log_ports[1]];
    return apb_quiet && port >= 0 && faenzal_tb.phy_powerdown[port] === 2'd3;
  endfunction

  function automatic void count_reference_edge();
    if (!idle())
      return;
    idle_cycles++;
    idle_enables += longint'(enable !== 1'b0);
    if (enable !== 1'b0 && first_idle_enable < 0)
      first_idle_enable = faenzal_tb.cycle;
    if (faenzal_tb.u_activity_window.in_window === 1'b1) begin
      window_idle_cycles++;
      window_idle_enables += longint'(enable !== 1'b0);
    end
  endfunction

  // FREE-RUNNING REFERENCE CLOCKS
  // The SRAM's own clock is gated, so idle cycles are counted on the ungated clock it comes
  // from, and the enable pin is sampled there whether the gate is open or not.
  always @(posedge faenzal_tb.core_clk)
    if (!recovered)
      count_reference_edge();

  for (genvar n = 0; n < 8; n++) begin : g_recovered
    always @(posedge faenzal_tb.phy_rx_clk[n])
      if (recovered && 2 * port + lane == n)
        count_reference_edge();
  end

  // ACCESSES
  always @(posedge clock) begin
    if (faenzal_tb.u_activity_window.in_window === 1'b1)
      window_edges++;
    if (enable === 1'b1) begin
      accesses++;
      if (faenzal_tb.u_activity_window.in_window === 1'b1)
        window_accesses++;
    end
  end

  final begin
    $display("SRAM %s: %0d accesses, %0d in the window; %0d clock edges in the window; %0d idle cycles with %0d enabled, %0d in the window with %0d enabled",
             path, accesses, window_accesses, window_edges, idle_cycles, idle_enables, window_idle_cycles, window_idle_enables);
    if (first_idle_enable >= 0)
      $display("SRAM %s: first enabled on an idle cycle at cycle %0d", path, first_idle_enable);
  end

endmodule

bind fakeram7_256x32 sram_enables u_enables (.clock(clk), .enable(ce_in));
bind fakeram_256x64 sram_enables u_enables (.clock(clk), .enable(ce_in));
bind fakeregfile_32x46 sram_enables u_write_enables (.clock(wclk), .enable(wen_in));
bind fakeregfile_32x46 sram_enables u_read_enables (.clock(rclk), .enable(ren_in));
