// Two-clock request handshake with five planted reset and clock crossings beside correct ones.
module reset_crossing_handshake (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_pclk,
  input  logic       apb_presetn,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       start,
  input  logic [7:0] data_in,
  output logic       refused,
  output logic [7:0] data_q,
  output logic [7:0] mirror,
  output logic [5:0] count_seen,
  output logic       busy,
  output logic       armed,
  output logic       seen_reset,
  output logic       gated_q
);

  logic       apb_reset_n;
  logic       core_ready_apb;
  logic       core_reset_n;
  logic       apb_ready_core;
  logic       req;
  logic       ack;
  logic       ack_sync;
  logic       req_sync;
  logic       ready_sync;
  logic       taken;
  logic [7:0] hold_data;
  logic [5:0] count;
  logic [5:0] count_gray;
  logic [5:0] count_gray_sync;
  logic [5:0] count_binary;
  logic       gated_clk;

  // RESET SYNCHRONIZERS
  reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_n)
  );

  reset_sync u_core_reset_apb_sync (
    .clk       (apb_pclk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_ready_apb)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_ready_core)
  );

  // APB SIDE
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      req <= 1'b0;
      hold_data <= 8'd0;
      count <= 6'd0;
      count_gray <= 6'd0;
    end else begin
      if (start & ~req & ~ack_sync) begin
        req <= 1'b1;
        hold_data <= data_in;
        count <= count + 6'd1;
        count_gray <= (count + 6'd1) ^ ((count + 6'd1) >> 1);
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // Planted: the core reset seen on apb_pclk qualifies a flop that it does not reset.
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n)
      refused <= 1'b0;
    else
      refused <= start & ~core_ready_apb;
  end

  // CORE SIDE
  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk (core_clk),
    .d   ({req, apb_ready_core}),
    .q   ({req_sync, ready_sync})
  );

  sync_2ff #(.WIDTH(6)) u_count_sync (
    .clk (core_clk),
    .d   (count_gray),
    .q   (count_gray_sync)
  );

  always_comb begin
    count_binary[5] = count_gray_sync[5];
    for (int i = 4; i >= 0; i--)
      count_binary[i] = count_binary[i+1] ^ count_gray_sync[i];
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      taken <= 1'b0;
      ack <= 1'b0;
      data_q <= 8'd0;
      count_seen <= 6'd0;
    end else begin
      taken <= req_sync & ready_sync;
      ack <= req_sync;
      if (req_sync & ~taken)
        data_q <= hold_data;
      count_seen <= count_binary;
    end
  end

  // Reset by the same signal that it samples.
  always_ff @(posedge core_clk or negedge apb_ready_core) begin
    if (!apb_ready_core)
      armed <= 1'b0;
    else
      armed <= req_sync & apb_ready_core;
  end

  // Planted: the APB reset seen on core_clk, a register of apb_pclk and the APB reset input
  // reach flops of core_clk without a synchronizer.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      mirror <= 8'd0;
      seen_reset <= 1'b0;
    end else begin
      busy <= req_sync & apb_ready_core;
      mirror <= hold_data;
      seen_reset <= ~apb_presetn;
    end
  end

  // Planted: the APB reset seen on core_clk opens a clock gate.
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (apb_ready_core),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n)
      gated_q <= 1'b0;
    else
      gated_q <= ~gated_q;
  end

endmodule
