// APB4 register bank with a level handshake from apb_pclk into the core domain.
module apb_regs (
  // APB SIDE
  input  logic             apb_pclk,
  input  logic             apb_rst_n,
  input  logic             core_ready_apb,       // core_rst_n synchronized to apb_pclk
  input  logic [11:0]      apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  input  logic [2:0]       apb_pprot,
  output logic             apb_pready,
  output logic [31:0]      apb_prdata,
  output logic             apb_pslverr,

  // CORE SIDE
  input  logic             core_clk,
  input  logic             regs_clk,
  input  logic             rst_n,
  input  logic             apb_ready_core,       // apb_presetn synchronized to core_clk
  input  logic             scan_en,
  input  logic             mbist_mode,
  output logic             busy,

  // CONFIGURATION
  output logic             log_enable,
  output logic [5:0]       eq_fs,
  output logic [5:0]       eq_lf,
  output logic             fs_lf_load,
  output logic [5:0]       fs_next,
  output logic [5:0]       lf_next,
  output logic [25:0]      p2_timeout,
  output logic [25:0]      p3_timeout,
  output logic [2:0]       cg_hold,
  output logic [3:0][11:0] port_ctrl,

  // STATUS
  input  logic [3:0]       eq_outstanding,
  input  logic [3:0]       eq_timeout,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [13:0]      mbist_fail_map,
  output logic             mbist_start,
  output logic             mbist_clear,
  input  logic [3:0][22:0] port_status,
  input  logic [7:0]       lane_error,

  // TEMPLATES
  output logic [3:0]       tpl_req,
  output logic             tpl_write,
  output logic [7:0]       tpl_addr,
  output logic [31:0]      tpl_wdata,
  input  logic [3:0]       tpl_ack,
  input  logic [3:0][31:0] tpl_rdata,

  // LOGS
  output logic             log_a_req,
  output logic             log_b_req,
  output logic [7:0]       log_a_addr,
  output logic [7:0]       log_b_addr,
  input  logic             log_a_ack,
  input  logic             log_b_ack,
  input  logic [63:0]      log_a_data,
  input  logic [63:0]      log_b_data,
  input  logic [7:0]       log_a_count,
  input  logic [7:0]       log_b_count
);

  localparam logic [31:0] ID_VALUE = 32'h4641_4531;
  localparam logic [25:0] P2_RESET = 26'd32_000_000;
  localparam logic [25:0] P3_RESET = 26'd24_000_000;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] TEMPLATE = 3'd2;
  localparam logic [2:0] LOG = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  // APB SIDE
  logic        req;
  logic [9:0]  hold_word;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;
  logic        core_ack_sync;
  logic        core_busy_sync;
  logic        apb_start;
  logic        apb_refuse;

  // CORE SIDE
  logic        core_ack;
  logic        core_busy;
  logic        core_err;
  logic [31:0] core_rdata;
  logic        req_sync;
  logic        armed;
  logic        accept;
  logic [2:0]  state;
  logic [9:0]  word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic [25:0] byte_mask;
  logic [1:0]  tpl_port;
  logic        start_pending;
  logic        clear_pending;

  // DECODE
  logic        in_decode;
  logic        sel_id;
  logic        sel_global;
  logic        sel_fs_lf;
  logic        sel_p2;
  logic        sel_p3;
  logic        sel_eq_status;
  logic        sel_eq_clear;
  logic        sel_mbist_ctrl;
  logic        sel_mbist_status;
  logic        sel_cg;
  logic        sel_log_a_read;
  logic        sel_log_a_lo;
  logic        sel_log_a_hi;
  logic        sel_log_b_read;
  logic        sel_log_b_lo;
  logic        sel_log_b_hi;
  logic        port_block;
  logic [1:0]  port_index;
  logic        sel_port_ctrl;
  logic        sel_port_status;
  logic        sel_port_errors;
  logic        sel_template;
  logic        hit;
  logic        read_only;
  logic        refused;
  logic        error;
  logic        write_ok;
  logic        read_ok;
  logic [31:0] read_value;
  logic [3:0]  active_bank;

  // REGISTERS
  logic [3:0]       timeout_seen;
  logic [3:0][31:0] error_counts;
  logic [3:0]       errors_clear;
  logic [3:0]       errors_enable;
  logic             we_global;
  logic             we_p2;
  logic             we_p3;
  logic             we_cg;
  logic             we_clear;
  logic             we_log_a;
  logic             we_log_b;
  logic             advance_a;
  logic             advance_b;
  logic [3:0]       we_port;
  logic             hold_open;
  logic             cfg_clk;
  logic             port_clk;
  logic             log_addr_clk;
  logic             sticky_clk;
  logic [3:0]       errors_clk;
  logic             group_force;
  logic [25:0]      merged_p2;
  logic [25:0]      merged_p3;
  logic [11:0]      merged_port;
  logic [7:0]       merged_log_a;
  logic [7:0]       merged_log_b;

  // pprot and the byte offset are ignored. The request starts on the edge
  // that ends the setup phase, so penable is not needed either.
  /* verilator lint_off UNUSED */
  logic [5:0] unused_apb;
  assign unused_apb = {apb_pprot, apb_paddr[1:0], apb_penable};
  /* verilator lint_on UNUSED */

  // APB REQUEST
  // A new request starts only with the core side idle and out of reset, so
  // an old acknowledge level can never complete it.
  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk (apb_pclk),
    .d   ({core_busy, core_ack}),
    .q   ({core_busy_sync, core_ack_sync})
  );

  assign apb_refuse = apb_psel & ~apb_pready & ~core_ready_apb;
  assign apb_start = apb_psel & ~apb_pready & ~req & core_ready_apb & ~core_busy_sync & ~core_ack_sync;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (apb_refuse) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (req & core_ack_sync) begin
        req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_err;
        apb_prdata <= core_rdata;
      end else if (apb_start) begin
        req <= 1'b1;
      end
    end
  end

  // The held request has no reset and loads on the start alone, so a request
  // raised on the edge where the APB reset asserts carries its own fields.
  always_ff @(posedge apb_pclk) begin
    if (apb_start) begin
      hold_word <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
      hold_strb <= apb_pstrb;
    end
  end

  // CORE ACCEPT
  // After a reset of either side the core takes a request only once it has
  // seen the level low, so a request from before the reset is never replayed.
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n | !apb_ready_core)
      armed <= 1'b0;
    else if (!req_sync)
      armed <= 1'b1;
  end

  assign accept = (state == IDLE) & req_sync & armed & apb_ready_core;
  assign busy = req_sync | core_busy;

  // ADDRESS DECODE
  assign in_decode = (state == DECODE);
  assign sel_id = (word == 10'h000);
  assign sel_global = (word == 10'h001);
  assign sel_fs_lf = (word == 10'h002);
  assign sel_p2 = (word == 10'h003);
  assign sel_p3 = (word == 10'h004);
  assign sel_eq_status = (word == 10'h005);
  assign sel_eq_clear = (word == 10'h006);
  assign sel_mbist_ctrl = (word == 10'h040);
  assign sel_mbist_status = (word == 10'h041);
  assign sel_cg = (word == 10'h044);
  assign sel_log_a_read = (word == 10'h080);
  assign sel_log_a_lo = (word == 10'h081);
  assign sel_log_a_hi = (word == 10'h082);
  assign sel_log_b_read = (word == 10'h084);
  assign sel_log_b_lo = (word == 10'h085);
  assign sel_log_b_hi = (word == 10'h086);

  // Port blocks sit at words 0x08 to 0x17, four words per port.
  assign port_block = (word[9:5] == 5'd0) & (word[4] ^ word[3]);
  assign port_index = {word[4], word[2]};
  assign sel_port_ctrl = port_block & (word[1:0] == 2'd0);
  assign sel_port_status = port_block & (word[1:0] == 2'd1);
  assign sel_port_errors = port_block & (word[1:0] == 2'd2);

  // Template windows sit at 0x400 to 0xBFC, 0x200 bytes per port.
  assign sel_template = word[9] ^ word[8];
  assign tpl_port = {word[9], word[7]};
  assign active_bank = {port_ctrl[3][9], port_ctrl[2][9], port_ctrl[1][9], port_ctrl[0][9]};

  assign hit = sel_id | sel_global | sel_fs_lf | sel_p2 | sel_p3 | sel_eq_status | sel_eq_clear
             | sel_mbist_ctrl | sel_mbist_status | sel_cg
             | sel_log_a_read | sel_log_a_lo | sel_log_a_hi
             | sel_log_b_read | sel_log_b_lo | sel_log_b_hi
             | sel_port_ctrl | sel_port_status | sel_port_errors | sel_template;
  assign read_only = sel_id | sel_eq_status | sel_mbist_status | sel_port_status | sel_port_errors
                   | sel_log_a_lo | sel_log_a_hi | sel_log_b_lo | sel_log_b_hi;
  assign refused = mbist_mode & (sel_template | sel_log_a_lo | sel_log_a_hi | sel_log_b_lo | sel_log_b_hi);
  assign error = ~hit | (access_write & read_only) | refused | (access_write & sel_template & (access_strb != 4'hF));
  assign write_ok = in_decode & access_write & ~error;
  assign read_ok = in_decode & ~access_write & ~error;

  // READ MUX
  // The selects are exclusive, so the mux is a flat AND-OR.
  assign read_value = ({32{sel_id}} & ID_VALUE)
                    | ({32{sel_global}} & {31'd0, log_enable})
                    | ({32{sel_fs_lf}} & {18'd0, eq_lf, 2'b00, eq_fs})
                    | ({32{sel_p2}} & {6'd0, p2_timeout})
                    | ({32{sel_p3}} & {6'd0, p3_timeout})
                    | ({32{sel_eq_status}} & {24'd0, timeout_seen, eq_outstanding})
                    | ({32{sel_mbist_status}} & {2'b00, mbist_fail_map, 14'd0, mbist_fail, mbist_done})
                    | ({32{sel_cg}} & {29'd0, cg_hold})
                    | ({32{sel_log_a_read}} & {8'd0, log_a_count, 8'd0, log_a_addr})
                    | ({32{sel_log_a_hi}} & log_a_data[63:32])
                    | ({32{sel_log_b_read}} & {8'd0, log_b_count, 8'd0, log_b_addr})
                    | ({32{sel_log_b_hi}} & log_b_data[63:32])
                    | ({32{sel_port_ctrl}} & {20'd0, port_ctrl[port_index]})
                    | ({32{sel_port_status}} & {9'd0, port_status[port_index]})
                    | ({32{sel_port_errors}} & error_counts[port_index]);

  // CORE CONTROL
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= 10'd0;
      access_write <= 1'b0;
      access_wdata <= 32'd0;
      access_strb <= 4'd0;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      tpl_req <= 4'd0;
      tpl_write <= 1'b0;
      tpl_addr <= 8'd0;
      tpl_wdata <= 32'd0;
      log_a_req <= 1'b0;
      log_b_req <= 1'b0;
      mbist_start <= 1'b0;
      mbist_clear <= 1'b0;
      start_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      mbist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
            core_busy <= 1'b1;
            word <= hold_word;
            access_write <= hold_write;
            access_wdata <= hold_wdata;
            access_strb <= hold_strb;
          end
        end
        DECODE: begin
          if (!error & sel_template) begin
            state <= TEMPLATE;
            tpl_req[tpl_port] <= 1'b1;
            tpl_write <= access_write;
            tpl_addr <= {~active_bank[tpl_port], word[6:0]};
            tpl_wdata <= access_wdata;
          end else if (read_ok & sel_log_a_lo) begin
            state <= LOG;
            log_a_req <= 1'b1;
          end else if (read_ok & sel_log_b_lo) begin
            state <= LOG;
            log_b_req <= 1'b1;
          end else begin
            state <= DONE;
            core_ack <= 1'b1;
          end
          // BIST takes the memories only once the write's handshake has
          // cleared, so its run time counts from the end of the transfer.
          if (write_ok & sel_mbist_ctrl & access_strb[0] & mbist_mode & ~mbist_busy) begin
            start_pending <= access_wdata[0];
            clear_pending <= access_wdata[1];
          end
        end
        TEMPLATE: begin
          if (|(tpl_ack & tpl_req)) begin
            state <= DONE;
            core_ack <= 1'b1;
            tpl_req <= 4'd0;
          end
        end
        LOG: begin
          if ((log_a_req & log_a_ack) | (log_b_req & log_b_ack)) begin
            state <= DONE;
            core_ack <= 1'b1;
            log_a_req <= 1'b0;
            log_b_req <= 1'b0;
          end
        end
        default: begin
          if (!req_sync | !apb_ready_core) begin
            state <= IDLE;
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            mbist_start <= start_pending;
            mbist_clear <= clear_pending;
            start_pending <= 1'b0;
            clear_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // The response has no reset and loads on the state alone, so an acknowledge
  // set on the edge where the core reset asserts still comes with its own
  // answer, and an acknowledge still in the APB synchronizer finds it held.
  always_ff @(posedge regs_clk) begin
    case (state)
      DECODE: begin
        core_err <= error;
        core_rdata <= read_ok ? read_value : 32'd0;
      end
      TEMPLATE: begin
        if (|(tpl_ack & tpl_req) & ~tpl_write)
          core_rdata <= tpl_rdata[tpl_port];
      end
      LOG: begin
        if ((log_a_req & log_a_ack) | (log_b_req & log_b_ack))
          core_rdata <= log_a_req ? log_a_data[31:0] : log_b_data[31:0];
      end
      default: ;
    endcase
  end

  // WRITE ENABLES
  // A write lands on the edge that ends the decode cycle, so a register holds
  // its new value from the cycle after the accept.
  assign we_global = write_ok & sel_global;
  assign fs_lf_load = write_ok & sel_fs_lf;
  assign we_p2 = write_ok & sel_p2;
  assign we_p3 = write_ok & sel_p3;
  assign we_cg = write_ok & sel_cg;
  assign we_clear = write_ok & sel_eq_clear & access_strb[0];
  assign we_log_a = write_ok & sel_log_a_read;
  assign we_log_b = write_ok & sel_log_b_read;
  assign advance_a = read_ok & sel_log_a_hi;
  assign advance_b = read_ok & sel_log_b_hi;

  assign we_port = {4{write_ok & sel_port_ctrl}} & (4'b0001 << port_index);

  assign byte_mask = {{2{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  assign merged_p2 = (p2_timeout & ~byte_mask[25:0]) | (access_wdata[25:0] & byte_mask[25:0]);
  assign merged_p3 = (p3_timeout & ~byte_mask[25:0]) | (access_wdata[25:0] & byte_mask[25:0]);
  assign merged_port = (port_ctrl[port_index] & ~byte_mask[11:0]) | (access_wdata[11:0] & byte_mask[11:0]);
  assign merged_log_a = (log_a_addr & ~byte_mask[7:0]) | (access_wdata[7:0] & byte_mask[7:0]);
  assign merged_log_b = (log_b_addr & ~byte_mask[7:0]) | (access_wdata[7:0] & byte_mask[7:0]);
  assign fs_next = access_strb[0] ? access_wdata[5:0] : eq_fs;
  assign lf_next = access_strb[1] ? access_wdata[13:8] : eq_lf;

  // REGISTER GROUP GATES
  // Groups open on their write enables; core reset forces them open.
  assign hold_open = cg_hold[2];
  assign group_force = ~rst_n;

  clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (we_global | fs_lf_load | we_p2 | we_p3 | we_cg | hold_open),
    .force_open  (group_force),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      ((|we_port) | hold_open),
    .force_open  (group_force),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  clock_gate u_log_addr_gate (
    .clk         (core_clk),
    .enable      (we_log_a | we_log_b | advance_a | advance_b | hold_open),
    .force_open  (group_force),
    .test_enable (scan_en),
    .gated_clk   (log_addr_clk)
  );

  clock_gate u_sticky_gate (
    .clk         (core_clk),
    .enable      ((|eq_timeout) | we_clear | hold_open),
    .force_open  (group_force),
    .test_enable (scan_en),
    .gated_clk   (sticky_clk)
  );

  // CONFIGURATION REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      log_enable <= 1'b1;
      eq_fs <= 6'd24;
      eq_lf <= 6'd8;
      p2_timeout <= P2_RESET;
      p3_timeout <= P3_RESET;
      cg_hold <= 3'd0;
    end else begin
      if (we_global & access_strb[0])
        log_enable <= access_wdata[0];
      if (fs_lf_load) begin
        eq_fs <= fs_next;
        eq_lf <= lf_next;
      end
      if (we_p2)
        p2_timeout <= merged_p2;
      if (we_p3)
        p3_timeout <= merged_p3;
      if (we_cg & access_strb[0])
        cg_hold <= access_wdata[2:0];
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_ctrl <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (we_port[p])
          port_ctrl[p] <= merged_port;
      end
    end
  end

  always_ff @(posedge log_addr_clk) begin
    if (!rst_n) begin
      log_a_addr <= 8'd0;
      log_b_addr <= 8'd0;
    end else begin
      if (we_log_a)
        log_a_addr <= merged_log_a;
      else if (advance_a)
        log_a_addr <= log_a_addr + 8'd1;
      if (we_log_b)
        log_b_addr <= merged_log_b;
      else if (advance_b)
        log_b_addr <= log_b_addr + 8'd1;
    end
  end

  // TIMEOUT SEEN
  // A timeout in the cycle of a clear write stays set.
  always_ff @(posedge sticky_clk) begin
    if (!rst_n)
      timeout_seen <= 4'd0;
    else
      timeout_seen <= (timeout_seen & ~({4{we_clear}} & access_wdata[7:4])) | eq_timeout;
  end

  // ERROR COUNTERS
  // A read returns the count before this cycle's increment, and the clear
  // keeps that increment.
  genvar gp;
  generate
    for (gp = 0; gp < 4; gp++) begin : g_errors
      assign errors_clear[gp] = read_ok & sel_port_errors & (port_index == gp);
      assign errors_enable[gp] = lane_error[2*gp] | lane_error[2*gp+1] | errors_clear[gp] | hold_open;

      clock_gate u_errors_gate (
        .clk         (core_clk),
        .enable      (errors_enable[gp]),
        .force_open  (group_force),
        .test_enable (scan_en),
        .gated_clk   (errors_clk[gp])
      );

      logic [15:0] count_0;
      logic [15:0] count_1;

      always_ff @(posedge errors_clk[gp]) begin
        if (!rst_n) begin
          count_0 <= 16'd0;
          count_1 <= 16'd0;
        end else if (errors_clear[gp]) begin
          count_0 <= {15'd0, lane_error[2*gp]};
          count_1 <= {15'd0, lane_error[2*gp+1]};
        end else begin
          if (lane_error[2*gp] & (count_0 != 16'hFFFF))
            count_0 <= count_0 + 16'd1;
          if (lane_error[2*gp+1] & (count_1 != 16'hFFFF))
            count_1 <= count_1 + 16'd1;
        end
      end

      assign error_counts[gp] = {count_1, count_0};
    end
  endgenerate

endmodule
