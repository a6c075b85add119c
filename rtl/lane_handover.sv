// Handover of each lane to the USB3 or DisplayPort controller by a four-phase handshake.
module lane_handover (
  input  logic       clk,                 // free-running core_clk
  input  logic       rst_n,

  input  logic [1:0] alt_req,             // asynchronous
  input  logic [1:0] alt_sel,             // asynchronous, stable while alt_req is high
  output logic [1:0] alt_gnt,
  output logic [1:0] phy_lane_sel_0,
  output logic [1:0] phy_lane_sel_1,

  input  logic [1:0] tx_idle,             // phy_tx_elec_idle of each lane
  output logic [1:0] lane_held,           // transmitter kept idle for the controller
  output logic [1:0] lane_handed          // lane muxed to its controller or still granted
);

  localparam logic [1:0] SEL_PCIE = 2'd0;
  localparam logic [1:0] SEL_USB3 = 2'd1;
  localparam logic [1:0] SEL_DP = 2'd2;
  localparam logic [1:0] HOLD_LAST = 2'd2;   // cycles with tx_enable low before the select moves

  logic [3:0] request_sync;
  logic [1:0] request;
  logic [1:0] select_dp;
  logic [1:0] lane_sel [2];
  logic [1:0] hold_count [2];

  // REQUEST SYNCHRONIZER
  // The synchronizer has no reset, so the request is known during a core
  // reset and the grant below can follow it.
  sync_2ff #(
    .WIDTH (4)
  ) u_request_sync (
    .clk (clk),
    .d   ({alt_sel, alt_req}),
    .q   (request_sync)
  );

  assign request = request_sync[1:0];
  assign select_dp = request_sync[3:2];

  // HANDSHAKE
  // In core reset the grant, select and hold load the synchronized request
  // instead of a constant. A lane that is handed over therefore stays with its
  // controller through the reset, and a free lane leaves it as an idle PCIe
  // lane. Nothing on this path is cleared by the reset, and the lane's
  // transmitter is in electrical idle for the whole reset.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst_n) begin
        alt_gnt[lane] <= request[lane];
        lane_held[lane] <= request[lane];
        hold_count[lane] <= 2'd0;
        if (!request[lane])
          lane_sel[lane] <= SEL_PCIE;
        else if (select_dp[lane])
          lane_sel[lane] <= SEL_DP;
        else
          lane_sel[lane] <= SEL_USB3;
      end else if (alt_gnt[lane]) begin
        // release: select back to PCIe first, grant one cycle later
        if (!request[lane] & (lane_sel[lane] != SEL_PCIE)) begin
          lane_sel[lane] <= SEL_PCIE;
        end else if (!request[lane]) begin
          alt_gnt[lane] <= 1'b0;
          lane_held[lane] <= 1'b0;
        end
      end else if (lane_sel[lane] != SEL_PCIE) begin
        alt_gnt[lane] <= 1'b1;
      end else if (lane_held[lane]) begin
        // transmitter held idle; move the select only if it stayed idle
        hold_count[lane] <= hold_count[lane] + 2'd1;
        if (!request[lane] | !tx_idle[lane]) begin
          lane_held[lane] <= 1'b0;
        end else if (hold_count[lane] == HOLD_LAST) begin
          if (select_dp[lane])
            lane_sel[lane] <= SEL_DP;
          else
            lane_sel[lane] <= SEL_USB3;
        end
      end else if (request[lane] & tx_idle[lane]) begin
        lane_held[lane] <= 1'b1;
        hold_count[lane] <= 2'd0;
      end
    end
  end

  assign phy_lane_sel_0 = lane_sel[0];
  assign phy_lane_sel_1 = lane_sel[1];

  // The receive side leaves PCIe only with the select, not while the
  // transmitter is held for a grant that the controller may still withdraw.
  // It leaves in the cycle before the select moves, so that no word follows
  // the line on the MAC port once the PHY mux has switched.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_handed[lane] = (lane_sel[lane] != SEL_PCIE) | alt_gnt[lane] |
                          (lane_held[lane] & (hold_count[lane] == HOLD_LAST) & request[lane] & tx_idle[lane]);
    end
  end

endmodule
