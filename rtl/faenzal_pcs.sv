// Faenzal-PCS top: four port partitions around the shared equalization engine, logs, registers and BIST.
module faenzal_pcs (
  // CLOCKS, RESETS AND MODES
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        phy_rx_clk_0,
  input  logic        phy_rx_clk_1,
  input  logic        phy_rx_clk_2,
  input  logic        phy_rx_clk_3,
  input  logic        phy_rx_clk_4,
  input  logic        phy_rx_clk_5,
  input  logic        phy_rx_clk_6,
  input  logic        phy_rx_clk_7,
  input  logic        phy_rx_rst_n_0,
  input  logic        phy_rx_rst_n_1,
  input  logic        phy_rx_rst_n_2,
  input  logic        phy_rx_rst_n_3,
  input  logic        phy_rx_rst_n_4,
  input  logic        phy_rx_rst_n_5,
  input  logic        phy_rx_rst_n_6,
  input  logic        phy_rx_rst_n_7,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [79:0] scan_in,
  output logic [79:0] scan_out,
  input  logic        mbist_mode,
  output logic        mbist_done,
  output logic        mbist_fail,

  // PHY, PER LANE
  output logic [19:0] phy_tx_data_0,
  output logic [19:0] phy_tx_data_1,
  output logic [19:0] phy_tx_data_2,
  output logic [19:0] phy_tx_data_3,
  output logic [19:0] phy_tx_data_4,
  output logic [19:0] phy_tx_data_5,
  output logic [19:0] phy_tx_data_6,
  output logic [19:0] phy_tx_data_7,
  output logic        phy_tx_valid_0,
  output logic        phy_tx_valid_1,
  output logic        phy_tx_valid_2,
  output logic        phy_tx_valid_3,
  output logic        phy_tx_valid_4,
  output logic        phy_tx_valid_5,
  output logic        phy_tx_valid_6,
  output logic        phy_tx_valid_7,
  output logic [17:0] phy_tx_coeff_0,
  output logic [17:0] phy_tx_coeff_1,
  output logic [17:0] phy_tx_coeff_2,
  output logic [17:0] phy_tx_coeff_3,
  output logic [17:0] phy_tx_coeff_4,
  output logic [17:0] phy_tx_coeff_5,
  output logic [17:0] phy_tx_coeff_6,
  output logic [17:0] phy_tx_coeff_7,
  output logic        phy_tx_elec_idle_0,
  output logic        phy_tx_elec_idle_1,
  output logic        phy_tx_elec_idle_2,
  output logic        phy_tx_elec_idle_3,
  output logic        phy_tx_elec_idle_4,
  output logic        phy_tx_elec_idle_5,
  output logic        phy_tx_elec_idle_6,
  output logic        phy_tx_elec_idle_7,
  output logic [1:0]  phy_lane_sel_0,
  output logic [1:0]  phy_lane_sel_1,
  output logic [1:0]  phy_lane_sel_2,
  output logic [1:0]  phy_lane_sel_3,
  output logic [1:0]  phy_lane_sel_4,
  output logic [1:0]  phy_lane_sel_5,
  output logic [1:0]  phy_lane_sel_6,
  output logic [1:0]  phy_lane_sel_7,
  input  logic [19:0] phy_rx_data_0,
  input  logic [19:0] phy_rx_data_1,
  input  logic [19:0] phy_rx_data_2,
  input  logic [19:0] phy_rx_data_3,
  input  logic [19:0] phy_rx_data_4,
  input  logic [19:0] phy_rx_data_5,
  input  logic [19:0] phy_rx_data_6,
  input  logic [19:0] phy_rx_data_7,
  input  logic        phy_rx_valid_0,
  input  logic        phy_rx_valid_1,
  input  logic        phy_rx_valid_2,
  input  logic        phy_rx_valid_3,
  input  logic        phy_rx_valid_4,
  input  logic        phy_rx_valid_5,
  input  logic        phy_rx_valid_6,
  input  logic        phy_rx_valid_7,
  input  logic        phy_rx_elec_idle_0,
  input  logic        phy_rx_elec_idle_1,
  input  logic        phy_rx_elec_idle_2,
  input  logic        phy_rx_elec_idle_3,
  input  logic        phy_rx_elec_idle_4,
  input  logic        phy_rx_elec_idle_5,
  input  logic        phy_rx_elec_idle_6,
  input  logic        phy_rx_elec_idle_7,

  // PHY AND POWER MANAGEMENT, PER PORT
  output logic [1:0]  phy_rate_0,
  output logic [1:0]  phy_rate_1,
  output logic [1:0]  phy_rate_2,
  output logic [1:0]  phy_rate_3,
  output logic [1:0]  phy_powerdown_0,
  output logic [1:0]  phy_powerdown_1,
  output logic [1:0]  phy_powerdown_2,
  output logic [1:0]  phy_powerdown_3,
  input  logic        pm_clkreq_n_0,
  input  logic        pm_clkreq_n_1,
  input  logic        pm_clkreq_n_2,
  input  logic        pm_clkreq_n_3,
  output logic        pm_clkreq_oe_0,
  output logic        pm_clkreq_oe_1,
  output logic        pm_clkreq_oe_2,
  output logic        pm_clkreq_oe_3,

  // MAC, PER LANE
  input  logic [15:0] mac_tx_data_0,
  input  logic [15:0] mac_tx_data_1,
  input  logic [15:0] mac_tx_data_2,
  input  logic [15:0] mac_tx_data_3,
  input  logic [15:0] mac_tx_data_4,
  input  logic [15:0] mac_tx_data_5,
  input  logic [15:0] mac_tx_data_6,
  input  logic [15:0] mac_tx_data_7,
  input  logic [1:0]  mac_tx_datak_0,
  input  logic [1:0]  mac_tx_datak_1,
  input  logic [1:0]  mac_tx_datak_2,
  input  logic [1:0]  mac_tx_datak_3,
  input  logic [1:0]  mac_tx_datak_4,
  input  logic [1:0]  mac_tx_datak_5,
  input  logic [1:0]  mac_tx_datak_6,
  input  logic [1:0]  mac_tx_datak_7,
  input  logic        mac_tx_valid_0,
  input  logic        mac_tx_valid_1,
  input  logic        mac_tx_valid_2,
  input  logic        mac_tx_valid_3,
  input  logic        mac_tx_valid_4,
  input  logic        mac_tx_valid_5,
  input  logic        mac_tx_valid_6,
  input  logic        mac_tx_valid_7,
  input  logic        mac_tx_start_block_0,
  input  logic        mac_tx_start_block_1,
  input  logic        mac_tx_start_block_2,
  input  logic        mac_tx_start_block_3,
  input  logic        mac_tx_start_block_4,
  input  logic        mac_tx_start_block_5,
  input  logic        mac_tx_start_block_6,
  input  logic        mac_tx_start_block_7,
  input  logic [1:0]  mac_tx_sync_header_0,
  input  logic [1:0]  mac_tx_sync_header_1,
  input  logic [1:0]  mac_tx_sync_header_2,
  input  logic [1:0]  mac_tx_sync_header_3,
  input  logic [1:0]  mac_tx_sync_header_4,
  input  logic [1:0]  mac_tx_sync_header_5,
  input  logic [1:0]  mac_tx_sync_header_6,
  input  logic [1:0]  mac_tx_sync_header_7,
  input  logic [2:0]  mac_tx_os_0,
  input  logic [2:0]  mac_tx_os_1,
  input  logic [2:0]  mac_tx_os_2,
  input  logic [2:0]  mac_tx_os_3,
  input  logic [2:0]  mac_tx_os_4,
  input  logic [2:0]  mac_tx_os_5,
  input  logic [2:0]  mac_tx_os_6,
  input  logic [2:0]  mac_tx_os_7,
  input  logic        mac_tx_elec_idle_0,
  input  logic        mac_tx_elec_idle_1,
  input  logic        mac_tx_elec_idle_2,
  input  logic        mac_tx_elec_idle_3,
  input  logic        mac_tx_elec_idle_4,
  input  logic        mac_tx_elec_idle_5,
  input  logic        mac_tx_elec_idle_6,
  input  logic        mac_tx_elec_idle_7,
  output logic        mac_tx_ready_0,
  output logic        mac_tx_ready_1,
  output logic        mac_tx_ready_2,
  output logic        mac_tx_ready_3,
  output logic        mac_tx_ready_4,
  output logic        mac_tx_ready_5,
  output logic        mac_tx_ready_6,
  output logic        mac_tx_ready_7,
  output logic [15:0] mac_rx_data_0,
  output logic [15:0] mac_rx_data_1,
  output logic [15:0] mac_rx_data_2,
  output logic [15:0] mac_rx_data_3,
  output logic [15:0] mac_rx_data_4,
  output logic [15:0] mac_rx_data_5,
  output logic [15:0] mac_rx_data_6,
  output logic [15:0] mac_rx_data_7,
  output logic [1:0]  mac_rx_datak_0,
  output logic [1:0]  mac_rx_datak_1,
  output logic [1:0]  mac_rx_datak_2,
  output logic [1:0]  mac_rx_datak_3,
  output logic [1:0]  mac_rx_datak_4,
  output logic [1:0]  mac_rx_datak_5,
  output logic [1:0]  mac_rx_datak_6,
  output logic [1:0]  mac_rx_datak_7,
  output logic        mac_rx_valid_0,
  output logic        mac_rx_valid_1,
  output logic        mac_rx_valid_2,
  output logic        mac_rx_valid_3,
  output logic        mac_rx_valid_4,
  output logic        mac_rx_valid_5,
  output logic        mac_rx_valid_6,
  output logic        mac_rx_valid_7,
  output logic        mac_rx_start_block_0,
  output logic        mac_rx_start_block_1,
  output logic        mac_rx_start_block_2,
  output logic        mac_rx_start_block_3,
  output logic        mac_rx_start_block_4,
  output logic        mac_rx_start_block_5,
  output logic        mac_rx_start_block_6,
  output logic        mac_rx_start_block_7,
  output logic [1:0]  mac_rx_sync_header_0,
  output logic [1:0]  mac_rx_sync_header_1,
  output logic [1:0]  mac_rx_sync_header_2,
  output logic [1:0]  mac_rx_sync_header_3,
  output logic [1:0]  mac_rx_sync_header_4,
  output logic [1:0]  mac_rx_sync_header_5,
  output logic [1:0]  mac_rx_sync_header_6,
  output logic [1:0]  mac_rx_sync_header_7,
  output logic [2:0]  mac_rx_os_0,
  output logic [2:0]  mac_rx_os_1,
  output logic [2:0]  mac_rx_os_2,
  output logic [2:0]  mac_rx_os_3,
  output logic [2:0]  mac_rx_os_4,
  output logic [2:0]  mac_rx_os_5,
  output logic [2:0]  mac_rx_os_6,
  output logic [2:0]  mac_rx_os_7,
  output logic [2:0]  mac_rx_status_0,
  output logic [2:0]  mac_rx_status_1,
  output logic [2:0]  mac_rx_status_2,
  output logic [2:0]  mac_rx_status_3,
  output logic [2:0]  mac_rx_status_4,
  output logic [2:0]  mac_rx_status_5,
  output logic [2:0]  mac_rx_status_6,
  output logic [2:0]  mac_rx_status_7,
  output logic        mac_rx_elec_idle_0,
  output logic        mac_rx_elec_idle_1,
  output logic        mac_rx_elec_idle_2,
  output logic        mac_rx_elec_idle_3,
  output logic        mac_rx_elec_idle_4,
  output logic        mac_rx_elec_idle_5,
  output logic        mac_rx_elec_idle_6,
  output logic        mac_rx_elec_idle_7,

  // MAC, PER PORT
  input  logic [1:0]  mac_rate_0,
  input  logic [1:0]  mac_rate_1,
  input  logic [1:0]  mac_rate_2,
  input  logic [1:0]  mac_rate_3,
  input  logic [1:0]  mac_powerdown_0,
  input  logic [1:0]  mac_powerdown_1,
  input  logic [1:0]  mac_powerdown_2,
  input  logic [1:0]  mac_powerdown_3,
  input  logic [1:0]  mac_l1_substate_0,
  input  logic [1:0]  mac_l1_substate_1,
  input  logic [1:0]  mac_l1_substate_2,
  input  logic [1:0]  mac_l1_substate_3,
  input  logic [1:0]  mac_eq_phase_0,
  input  logic [1:0]  mac_eq_phase_1,
  input  logic [1:0]  mac_eq_phase_2,
  input  logic [1:0]  mac_eq_phase_3,
  output logic        mac_phy_status_0,
  output logic        mac_phy_status_1,
  output logic        mac_phy_status_2,
  output logic        mac_phy_status_3,
  output logic        mac_aligned_0,
  output logic        mac_aligned_1,
  output logic        mac_aligned_2,
  output logic        mac_aligned_3,
  output logic        mac_eq_timeout_0,
  output logic        mac_eq_timeout_1,
  output logic        mac_eq_timeout_2,
  output logic        mac_eq_timeout_3,

  // LANE HANDOVER
  input  logic        alt_req_0,
  input  logic        alt_req_1,
  input  logic        alt_req_2,
  input  logic        alt_req_3,
  input  logic        alt_req_4,
  input  logic        alt_req_5,
  input  logic        alt_req_6,
  input  logic        alt_req_7,
  input  logic        alt_sel_0,
  input  logic        alt_sel_1,
  input  logic        alt_sel_2,
  input  logic        alt_sel_3,
  input  logic        alt_sel_4,
  input  logic        alt_sel_5,
  input  logic        alt_sel_6,
  input  logic        alt_sel_7,
  output logic        alt_gnt_0,
  output logic        alt_gnt_1,
  output logic        alt_gnt_2,
  output logic        alt_gnt_3,
  output logic        alt_gnt_4,
  output logic        alt_gnt_5,
  output logic        alt_gnt_6,
  output logic        alt_gnt_7,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr
);

  // RESETS
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic apb_ready_core;                  // apb_presetn synchronized to core_clk
  logic core_ready_apb;                  // core_rst_n synchronized to apb_pclk

  // CLOCK GATES
  logic force_open;
  logic engine_clk;
  logic log_a_clk;
  logic log_b_clk;
  logic regs_clk;
  logic engine_busy;
  logic log_a_busy;
  logic log_b_busy;
  logic regs_busy;
  logic [3:0] cg_port_req;

  // REGISTERS
  logic             log_enable;
  logic [5:0]       eq_fs;
  logic [5:0]       eq_lf;
  logic             fs_lf_load;
  logic [5:0]       fs_next;
  logic [5:0]       lf_next;
  logic [25:0]      p2_timeout;
  logic [25:0]      p3_timeout;
  logic [2:0]       cg_hold;
  logic [3:0][11:0] port_ctrl;
  logic             mbist_start;
  logic             mbist_clear;
  logic [3:0]       tpl_req;
  logic             tpl_write;
  logic [7:0]       tpl_addr;
  logic [31:0]      tpl_wdata;

  // EQUALIZATION
  logic [3:0][1:0]       eq_req_valid;
  logic [3:0][1:0][22:0] eq_req_data;
  logic [3:0][1:0]       eq_phase;
  logic [3:0][1:0]       eq_rsp_valid;
  logic [1:0][18:0]      eq_rsp_data;
  logic [3:0]            eq_timeout;
  logic [3:0]            eq_outstanding;
  logic [1:0]            record_valid;
  logic [63:0]           record_0;
  logic [63:0]           record_1;
  logic                  record_log_b;
  logic                  log_a_next;
  logic                  log_b_next;

  // LOGS
  logic        log_write_enable;
  logic        log_a_req;
  logic        log_b_req;
  logic [7:0]  log_a_addr;
  logic [7:0]  log_b_addr;
  logic        log_a_ack;
  logic        log_b_ack;
  logic [63:0] log_a_data;
  logic [63:0] log_b_data;
  logic [7:0]  log_a_count;
  logic [7:0]  log_b_count;
  logic [63:0] log_a_bist_rdata;
  logic [63:0] log_b_bist_rdata;

  // BIST
  logic        mbist_busy;
  logic        mbist_done_status;
  logic        mbist_fail_status;
  logic [13:0] mbist_fail_map;
  logic        bist_cmd_valid;
  logic [1:0]  bist_cmd_mem;
  logic        bist_cmd_write;
  logic [7:0]  bist_cmd_addr;
  logic        bist_cmd_data;
  logic        bist_clear;
  logic        log_bist_select;
  logic        log_bist_ce;
  logic        log_bist_we;
  logic [7:0]  log_bist_addr;
  logic [63:0] log_bist_wdata;

  // PARTITION OUTPUTS AND THEIR TOP REGISTERS
  logic [3:0]       cfg_tpl_ack;
  logic [3:0][31:0] cfg_tpl_rdata;
  logic [3:0][31:0] cfg_status;
  logic [3:0]       cg_port_active;
  logic [3:0][2:0]  bist_fail;
  logic [3:0]       tpl_ack_q;
  logic [3:0][31:0] tpl_rdata_q;
  logic [3:0][22:0] port_status_q;
  logic [3:0]       port_active_q;
  logic [11:0]      bist_fail_q;
  logic [3:0][22:0] port_status_next;
  logic [7:0]       lane_error_q;
  logic [7:0]       lane_error_next;

  // RESET SYNCHRONIZERS
  // Each side of the APB crossing also sees the other side's reset. Those two
  // pass a plain sync_2ff, asserting on a clock edge as well, because they
  // qualify handshake flops that they do not reset.
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  sync_2ff #(.WIDTH(1)) u_apb_reset_core_sync (
    .clk (core_clk),
    .d   (apb_presetn),
    .q   (apb_ready_core)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_apb_sync (
    .clk (apb_pclk),
    .d   (core_rst_n),
    .q   (core_ready_apb)
  );

  // CLOCK GATE CONTROL
  clock_gate_ctrl u_clock_gate_ctrl (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .mbist_mode  (mbist_mode),
    .engine_busy (engine_busy),
    .log_a_busy  (log_a_busy),
    .log_b_busy  (log_b_busy),
    .regs_busy   (regs_busy),
    .bist_busy   (mbist_busy),
    .cg_hold     (cg_hold),
    .port_hold   ({port_ctrl[3][10], port_ctrl[2][10], port_ctrl[1][10], port_ctrl[0][10]}),
    .force_open  (force_open),
    .engine_clk  (engine_clk),
    .log_a_clk   (log_a_clk),
    .log_b_clk   (log_b_clk),
    .regs_clk    (regs_clk),
    .cg_port_req (cg_port_req)
  );

  // REGISTER BANK
  apb_regs u_apb_regs (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_sync_n),
    .core_ready_apb (core_ready_apb),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .regs_clk       (regs_clk),
    .rst_n          (core_rst_sync_n),
    .apb_ready_core (apb_ready_core),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .busy           (regs_busy),
    .log_enable     (log_enable),
    .eq_fs          (eq_fs),
    .eq_lf          (eq_lf),
    .fs_lf_load     (fs_lf_load),
    .fs_next        (fs_next),
    .lf_next        (lf_next),
    .p2_timeout     (p2_timeout),
    .p3_timeout     (p3_timeout),
    .cg_hold        (cg_hold),
    .port_ctrl      (port_ctrl),
    .eq_outstanding (eq_outstanding),
    .eq_timeout     (eq_timeout),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done_status),
    .mbist_fail     (mbist_fail_status),
    .mbist_fail_map (mbist_fail_map),
    .mbist_start    (mbist_start),
    .mbist_clear    (mbist_clear),
    .port_status    (port_status_q),
    .lane_error     (lane_error_q),
    .tpl_req        (tpl_req),
    .tpl_write      (tpl_write),
    .tpl_addr       (tpl_addr),
    .tpl_wdata      (tpl_wdata),
    .tpl_ack        (tpl_ack_q),
    .tpl_rdata      (tpl_rdata_q),
    .log_a_req      (log_a_req),
    .log_b_req      (log_b_req),
    .log_a_addr     (log_a_addr),
    .log_b_addr     (log_b_addr),
    .log_a_ack      (log_a_ack),
    .log_b_ack      (log_b_ack),
    .log_a_data     (log_a_data),
    .log_b_data     (log_b_data),
    .log_a_count    (log_a_count),
    .log_b_count    (log_b_count)
  );

  // EQUALIZATION ENGINE
  eq_engine u_eq_engine (
    .core_clk     (core_clk),
    .engine_clk   (engine_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .force_open   (force_open),
    .req_valid    (eq_req_valid),
    .req_data     (eq_req_data),
    .phase        (eq_phase),
    .port_active  (port_active_q),
    .rsp_valid    (eq_rsp_valid),
    .rsp_data     (eq_rsp_data),
    .timeout      (eq_timeout),
    .fs           (eq_fs),
    .lf           (eq_lf),
    .fs_lf_load   (fs_lf_load),
    .fs_next      (fs_next),
    .lf_next      (lf_next),
    .p2_timeout   (p2_timeout),
    .p3_timeout   (p3_timeout),
    .outstanding  (eq_outstanding),
    .busy         (engine_busy),
    .record_valid (record_valid),
    .record_0     (record_0),
    .record_1     (record_1),
    .record_log_b (record_log_b),
    .log_a_next   (log_a_next),
    .log_b_next   (log_b_next)
  );

  // EQUALIZATION LOGS
  // No record is written in mbist_mode.
  assign log_write_enable = log_enable & ~mbist_mode;

  eq_log u_log_a (
    .clk          (log_a_clk),
    .rst_n        (core_rst_sync_n),
    .enable       (log_write_enable),
    .record_next  (log_a_next),
    .record_valid (record_valid & {2{~record_log_b}}),
    .record_0     (record_0),
    .record_1     (record_1),
    .read_req     (log_a_req),
    .read_addr    (log_a_addr),
    .read_ack     (log_a_ack),
    .read_data    (log_a_data),
    .write_count  (log_a_count),
    .busy         (log_a_busy),
    .bist_select  (log_bist_select),
    .bist_ce      (log_bist_ce),
    .bist_we      (log_bist_we),
    .bist_addr    (log_bist_addr),
    .bist_wdata   (log_bist_wdata),
    .bist_rdata   (log_a_bist_rdata)
  );

  eq_log u_log_b (
    .clk          (log_b_clk),
    .rst_n        (core_rst_sync_n),
    .enable       (log_write_enable),
    .record_next  (log_b_next),
    .record_valid (record_valid & {2{record_log_b}}),
    .record_0     (record_0),
    .record_1     (record_1),
    .read_req     (log_b_req),
    .read_addr    (log_b_addr),
    .read_ack     (log_b_ack),
    .read_data    (log_b_data),
    .write_count  (log_b_count),
    .busy         (log_b_busy),
    .bist_select  (log_bist_select),
    .bist_ce      (log_bist_ce),
    .bist_we      (log_bist_we),
    .bist_addr    (log_bist_addr),
    .bist_wdata   (log_bist_wdata),
    .bist_rdata   (log_b_bist_rdata)
  );

  // MEMORY BIST
  mbist_ctrl u_mbist_ctrl (
    .clk             (regs_clk),
    .rst_n           (core_rst_sync_n),
    .mbist_mode      (mbist_mode),
    .start           (mbist_start),
    .clear           (mbist_clear),
    .busy            (mbist_busy),
    .done            (mbist_done_status),
    .fail            (mbist_fail_status),
    .fail_map        (mbist_fail_map),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_mem    (bist_cmd_mem),
    .bist_cmd_write  (bist_cmd_write),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_data   (bist_cmd_data),
    .bist_clear      (bist_clear),
    .port_fail       (bist_fail_q),
    .log_bist_select (log_bist_select),
    .log_bist_ce     (log_bist_ce),
    .log_bist_we     (log_bist_we),
    .log_bist_addr   (log_bist_addr),
    .log_bist_wdata  (log_bist_wdata),
    .log_a_rdata     (log_a_bist_rdata),
    .log_b_rdata     (log_b_bist_rdata)
  );

  assign mbist_done = mbist_done_status;
  assign mbist_fail = mbist_fail_status;

  // PARTITION INPUT REGISTERS
  // Template returns, status and BIST results are used only while the
  // register gate is open. Error events and port activity are needed in
  // every cycle, so they stay on the free-running clock.
  always_ff @(posedge regs_clk) begin
    if (!core_rst_sync_n) begin
      tpl_ack_q <= 4'd0;
      tpl_rdata_q <= '0;
      port_status_q <= {4{23'h00_1060}};
      bist_fail_q <= 12'd0;
    end else begin
      tpl_ack_q <= cfg_tpl_ack;
      tpl_rdata_q <= cfg_tpl_rdata;
      port_status_q <= port_status_next;
      bist_fail_q <= bist_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      port_active_q <= 4'd0;
      lane_error_q <= 8'd0;
    end else begin
      port_active_q <= cg_port_active;
      lane_error_q <= lane_error_next;
    end
  end

  // Status bits 24:23 are the lanes' error events and 31:25 are zero.
  assign port_status_next[0] = cfg_status[0][22:0];
  assign port_status_next[1] = cfg_status[1][22:0];
  assign port_status_next[2] = cfg_status[2][22:0];
  assign port_status_next[3] = cfg_status[3][22:0];
  assign lane_error_next = {cfg_status[3][24:23], cfg_status[2][24:23], cfg_status[1][24:23], cfg_status[0][24:23]};

  /* verilator lint_off UNUSED */
  logic [27:0] unused_status;
  assign unused_status = {cfg_status[3][31:25], cfg_status[2][31:25], cfg_status[1][31:25], cfg_status[0][31:25]};
  /* verilator lint_on UNUSED */

  // PORT PARTITIONS
  // Top lane 2p + l is lane l of port p.
  pcs_port u_port0 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .phy_rx_clk_0         (phy_rx_clk_0),
    .phy_rx_rst_n_0       (phy_rx_rst_n_0),
    .phy_rx_clk_1         (phy_rx_clk_1),
    .phy_rx_rst_n_1       (phy_rx_rst_n_1),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:0]),
    .scan_out             (scan_out[15:0]),
    .mbist_mode           (mbist_mode),
    .phy_tx_data_0        (phy_tx_data_0),
    .phy_tx_valid_0       (phy_tx_valid_0),
    .phy_tx_coeff_0       (phy_tx_coeff_0),
    .phy_tx_elec_idle_0   (phy_tx_elec_idle_0),
    .phy_lane_sel_0       (phy_lane_sel_0),
    .phy_rx_data_0        (phy_rx_data_0),
    .phy_rx_valid_0       (phy_rx_valid_0),
    .phy_rx_elec_idle_0   (phy_rx_elec_idle_0),
    .mac_tx_data_0        (mac_tx_data_0),
    .mac_tx_datak_0       (mac_tx_datak_0),
    .mac_tx_valid_0       (mac_tx_valid_0),
    .mac_tx_start_block_0 (mac_tx_start_block_0),
    .mac_tx_sync_header_0 (mac_tx_sync_header_0),
    .mac_tx_os_0          (mac_tx_os_0),
    .mac_tx_elec_idle_0   (mac_tx_elec_idle_0),
    .mac_tx_ready_0       (mac_tx_ready_0),
    .mac_rx_data_0        (mac_rx_data_0),
    .mac_rx_datak_0       (mac_rx_datak_0),
    .mac_rx_valid_0       (mac_rx_valid_0),
    .mac_rx_start_block_0 (mac_rx_start_block_0),
    .mac_rx_sync_header_0 (mac_rx_sync_header_0),
    .mac_rx_os_0          (mac_rx_os_0),
    .mac_rx_status_0      (mac_rx_status_0),
    .mac_rx_elec_idle_0   (mac_rx_elec_idle_0),
    .alt_req_0            (alt_req_0),
    .alt_sel_0            (alt_sel_0),
    .alt_gnt_0            (alt_gnt_0),
    .phy_tx_data_1        (phy_tx_data_1),
    .phy_tx_valid_1       (phy_tx_valid_1),
    .phy_tx_coeff_1       (phy_tx_coeff_1),
    .phy_tx_elec_idle_1   (phy_tx_elec_idle_1),
    .phy_lane_sel_1       (phy_lane_sel_1),
    .phy_rx_data_1        (phy_rx_data_1),
    .phy_rx_valid_1       (phy_rx_valid_1),
    .phy_rx_elec_idle_1   (phy_rx_elec_idle_1),
    .mac_tx_data_1        (mac_tx_data_1),
    .mac_tx_datak_1       (mac_tx_datak_1),
    .mac_tx_valid_1       (mac_tx_valid_1),
    .mac_tx_start_block_1 (mac_tx_start_block_1),
    .mac_tx_sync_header_1 (mac_tx_sync_header_1),
    .mac_tx_os_1          (mac_tx_os_1),
    .mac_tx_elec_idle_1   (mac_tx_elec_idle_1),
    .mac_tx_ready_1       (mac_tx_ready_1),
    .mac_rx_data_1        (mac_rx_data_1),
    .mac_rx_datak_1       (mac_rx_datak_1),
    .mac_rx_valid_1       (mac_rx_valid_1),
    .mac_rx_start_block_1 (mac_rx_start_block_1),
    .mac_rx_sync_header_1 (mac_rx_sync_header_1),
    .mac_rx_os_1          (mac_rx_os_1),
    .mac_rx_status_1      (mac_rx_status_1),
    .mac_rx_elec_idle_1   (mac_rx_elec_idle_1),
    .alt_req_1            (alt_req_1),
    .alt_sel_1            (alt_sel_1),
    .alt_gnt_1            (alt_gnt_1),
    .phy_rate             (phy_rate_0),
    .phy_powerdown        (phy_powerdown_0),
    .pm_clkreq_n          (pm_clkreq_n_0),
    .pm_clkreq_oe         (pm_clkreq_oe_0),
    .mac_rate             (mac_rate_0),
    .mac_powerdown        (mac_powerdown_0),
    .mac_l1_substate      (mac_l1_substate_0),
    .mac_eq_phase         (mac_eq_phase_0),
    .mac_phy_status       (mac_phy_status_0),
    .mac_aligned          (mac_aligned_0),
    .mac_eq_timeout       (mac_eq_timeout_0),
    .eq_req_valid         (eq_req_valid[0]),
    .eq_req_data_0        (eq_req_data[0][0]),
    .eq_req_data_1        (eq_req_data[0][1]),
    .eq_phase             (eq_phase[0]),
    .eq_rsp_valid         (eq_rsp_valid[0]),
    .eq_rsp_data_0        (eq_rsp_data[0]),
    .eq_rsp_data_1        (eq_rsp_data[1]),
    .eq_timeout           (eq_timeout[0]),
    .cfg_ctrl             ({20'd0, port_ctrl[0]}),
    .cfg_tpl_req          (tpl_req[0]),
    .cfg_tpl_write        (tpl_write),
    .cfg_tpl_addr         (tpl_addr),
    .cfg_tpl_wdata        (tpl_wdata),
    .cfg_tpl_ack          (cfg_tpl_ack[0]),
    .cfg_tpl_rdata        (cfg_tpl_rdata[0]),
    .cfg_status           (cfg_status[0]),
    .cg_port_req          (cg_port_req[0]),
    .cg_port_active       (cg_port_active[0]),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_mem         (bist_cmd_mem),
    .bist_cmd_write       (bist_cmd_write),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_data        (bist_cmd_data),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail[0])
  );

  pcs_port u_port1 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .phy_rx_clk_0         (phy_rx_clk_2),
    .phy_rx_rst_n_0       (phy_rx_rst_n_2),
    .phy_rx_clk_1         (phy_rx_clk_3),
    .phy_rx_rst_n_1       (phy_rx_rst_n_3),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:16]),
    .scan_out             (scan_out[31:16]),
    .mbist_mode           (mbist_mode),
    .phy_tx_data_0        (phy_tx_data_2),
    .phy_tx_valid_0       (phy_tx_valid_2),
    .phy_tx_coeff_0       (phy_tx_coeff_2),
    .phy_tx_elec_idle_0   (phy_tx_elec_idle_2),
    .phy_lane_sel_0       (phy_lane_sel_2),
    .phy_rx_data_0        (phy_rx_data_2),
    .phy_rx_valid_0       (phy_rx_valid_2),
    .phy_rx_elec_idle_0   (phy_rx_elec_idle_2),
    .mac_tx_data_0        (mac_tx_data_2),
    .mac_tx_datak_0       (mac_tx_datak_2),
    .mac_tx_valid_0       (mac_tx_valid_2),
    .mac_tx_start_block_0 (mac_tx_start_block_2),
    .mac_tx_sync_header_0 (mac_tx_sync_header_2),
    .mac_tx_os_0          (mac_tx_os_2),
    .mac_tx_elec_idle_0   (mac_tx_elec_idle_2),
    .mac_tx_ready_0       (mac_tx_ready_2),
    .mac_rx_data_0        (mac_rx_data_2),
    .mac_rx_datak_0       (mac_rx_datak_2),
    .mac_rx_valid_0       (mac_rx_valid_2),
    .mac_rx_start_block_0 (mac_rx_start_block_2),
    .mac_rx_sync_header_0 (mac_rx_sync_header_2),
    .mac_rx_os_0          (mac_rx_os_2),
    .mac_rx_status_0      (mac_rx_status_2),
    .mac_rx_elec_idle_0   (mac_rx_elec_idle_2),
    .alt_req_0            (alt_req_2),
    .alt_sel_0            (alt_sel_2),
    .alt_gnt_0            (alt_gnt_2),
    .phy_tx_data_1        (phy_tx_data_3),
    .phy_tx_valid_1       (phy_tx_valid_3),
    .phy_tx_coeff_1       (phy_tx_coeff_3),
    .phy_tx_elec_idle_1   (phy_tx_elec_idle_3),
    .phy_lane_sel_1       (phy_lane_sel_3),
    .phy_rx_data_1        (phy_rx_data_3),
    .phy_rx_valid_1       (phy_rx_valid_3),
    .phy_rx_elec_idle_1   (phy_rx_elec_idle_3),
    .mac_tx_data_1        (mac_tx_data_3),
    .mac_tx_datak_1       (mac_tx_datak_3),
    .mac_tx_valid_1       (mac_tx_valid_3),
    .mac_tx_start_block_1 (mac_tx_start_block_3),
    .mac_tx_sync_header_1 (mac_tx_sync_header_3),
    .mac_tx_os_1          (mac_tx_os_3),
    .mac_tx_elec_idle_1   (mac_tx_elec_idle_3),
    .mac_tx_ready_1       (mac_tx_ready_3),
    .mac_rx_data_1        (mac_rx_data_3),
    .mac_rx_datak_1       (mac_rx_datak_3),
    .mac_rx_valid_1       (mac_rx_valid_3),
    .mac_rx_start_block_1 (mac_rx_start_block_3),
    .mac_rx_sync_header_1 (mac_rx_sync_header_3),
    .mac_rx_os_1          (mac_rx_os_3),
    .mac_rx_status_1      (mac_rx_status_3),
    .mac_rx_elec_idle_1   (mac_rx_elec_idle_3),
    .alt_req_1            (alt_req_3),
    .alt_sel_1            (alt_sel_3),
    .alt_gnt_1            (alt_gnt_3),
    .phy_rate             (phy_rate_1),
    .phy_powerdown        (phy_powerdown_1),
    .pm_clkreq_n          (pm_clkreq_n_1),
    .pm_clkreq_oe         (pm_clkreq_oe_1),
    .mac_rate             (mac_rate_1),
    .mac_powerdown        (mac_powerdown_1),
    .mac_l1_substate      (mac_l1_substate_1),
    .mac_eq_phase         (mac_eq_phase_1),
    .mac_phy_status       (mac_phy_status_1),
    .mac_aligned          (mac_aligned_1),
    .mac_eq_timeout       (mac_eq_timeout_1),
    .eq_req_valid         (eq_req_valid[1]),
    .eq_req_data_0        (eq_req_data[1][0]),
    .eq_req_data_1        (eq_req_data[1][1]),
    .eq_phase             (eq_phase[1]),
    .eq_rsp_valid         (eq_rsp_valid[1]),
    .eq_rsp_data_0        (eq_rsp_data[0]),
    .eq_rsp_data_1        (eq_rsp_data[1]),
    .eq_timeout           (eq_timeout[1]),
    .cfg_ctrl             ({20'd0, port_ctrl[1]}),
    .cfg_tpl_req          (tpl_req[1]),
    .cfg_tpl_write        (tpl_write),
    .cfg_tpl_addr         (tpl_addr),
    .cfg_tpl_wdata        (tpl_wdata),
    .cfg_tpl_ack          (cfg_tpl_ack[1]),
    .cfg_tpl_rdata        (cfg_tpl_rdata[1]),
    .cfg_status           (cfg_status[1]),
    .cg_port_req          (cg_port_req[1]),
    .cg_port_active       (cg_port_active[1]),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_mem         (bist_cmd_mem),
    .bist_cmd_write       (bist_cmd_write),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_data        (bist_cmd_data),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail[1])
  );

  pcs_port u_port2 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .phy_rx_clk_0         (phy_rx_clk_4),
    .phy_rx_rst_n_0       (phy_rx_rst_n_4),
    .phy_rx_clk_1         (phy_rx_clk_5),
    .phy_rx_rst_n_1       (phy_rx_rst_n_5),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[47:32]),
    .scan_out             (scan_out[47:32]),
    .mbist_mode           (mbist_mode),
    .phy_tx_data_0        (phy_tx_data_4),
    .phy_tx_valid_0       (phy_tx_valid_4),
    .phy_tx_coeff_0       (phy_tx_coeff_4),
    .phy_tx_elec_idle_0   (phy_tx_elec_idle_4),
    .phy_lane_sel_0       (phy_lane_sel_4),
    .phy_rx_data_0        (phy_rx_data_4),
    .phy_rx_valid_0       (phy_rx_valid_4),
    .phy_rx_elec_idle_0   (phy_rx_elec_idle_4),
    .mac_tx_data_0        (mac_tx_data_4),
    .mac_tx_datak_0       (mac_tx_datak_4),
    .mac_tx_valid_0       (mac_tx_valid_4),
    .mac_tx_start_block_0 (mac_tx_start_block_4),
    .mac_tx_sync_header_0 (mac_tx_sync_header_4),
    .mac_tx_os_0          (mac_tx_os_4),
    .mac_tx_elec_idle_0   (mac_tx_elec_idle_4),
    .mac_tx_ready_0       (mac_tx_ready_4),
    .mac_rx_data_0        (mac_rx_data_4),
    .mac_rx_datak_0       (mac_rx_datak_4),
    .mac_rx_valid_0       (mac_rx_valid_4),
    .mac_rx_start_block_0 (mac_rx_start_block_4),
    .mac_rx_sync_header_0 (mac_rx_sync_header_4),
    .mac_rx_os_0          (mac_rx_os_4),
    .mac_rx_status_0      (mac_rx_status_4),
    .mac_rx_elec_idle_0   (mac_rx_elec_idle_4),
    .alt_req_0            (alt_req_4),
    .alt_sel_0            (alt_sel_4),
    .alt_gnt_0            (alt_gnt_4),
    .phy_tx_data_1        (phy_tx_data_5),
    .phy_tx_valid_1       (phy_tx_valid_5),
    .phy_tx_coeff_1       (phy_tx_coeff_5),
    .phy_tx_elec_idle_1   (phy_tx_elec_idle_5),
    .phy_lane_sel_1       (phy_lane_sel_5),
    .phy_rx_data_1        (phy_rx_data_5),
    .phy_rx_valid_1       (phy_rx_valid_5),
    .phy_rx_elec_idle_1   (phy_rx_elec_idle_5),
    .mac_tx_data_1        (mac_tx_data_5),
    .mac_tx_datak_1       (mac_tx_datak_5),
    .mac_tx_valid_1       (mac_tx_valid_5),
    .mac_tx_start_block_1 (mac_tx_start_block_5),
    .mac_tx_sync_header_1 (mac_tx_sync_header_5),
    .mac_tx_os_1          (mac_tx_os_5),
    .mac_tx_elec_idle_1   (mac_tx_elec_idle_5),
    .mac_tx_ready_1       (mac_tx_ready_5),
    .mac_rx_data_1        (mac_rx_data_5),
    .mac_rx_datak_1       (mac_rx_datak_5),
    .mac_rx_valid_1       (mac_rx_valid_5),
    .mac_rx_start_block_1 (mac_rx_start_block_5),
    .mac_rx_sync_header_1 (mac_rx_sync_header_5),
    .mac_rx_os_1          (mac_rx_os_5),
    .mac_rx_status_1      (mac_rx_status_5),
    .mac_rx_elec_idle_1   (mac_rx_elec_idle_5),
    .alt_req_1            (alt_req_5),
    .alt_sel_1            (alt_sel_5),
    .alt_gnt_1            (alt_gnt_5),
    .phy_rate             (phy_rate_2),
    .phy_powerdown        (phy_powerdown_2),
    .pm_clkreq_n          (pm_clkreq_n_2),
    .pm_clkreq_oe         (pm_clkreq_oe_2),
    .mac_rate             (mac_rate_2),
    .mac_powerdown        (mac_powerdown_2),
    .mac_l1_substate      (mac_l1_substate_2),
    .mac_eq_phase         (mac_eq_phase_2),
    .mac_phy_status       (mac_phy_status_2),
    .mac_aligned          (mac_aligned_2),
    .mac_eq_timeout       (mac_eq_timeout_2),
    .eq_req_valid         (eq_req_valid[2]),
    .eq_req_data_0        (eq_req_data[2][0]),
    .eq_req_data_1        (eq_req_data[2][1]),
    .eq_phase             (eq_phase[2]),
    .eq_rsp_valid         (eq_rsp_valid[2]),
    .eq_rsp_data_0        (eq_rsp_data[0]),
    .eq_rsp_data_1        (eq_rsp_data[1]),
    .eq_timeout           (eq_timeout[2]),
    .cfg_ctrl             ({20'd0, port_ctrl[2]}),
    .cfg_tpl_req          (tpl_req[2]),
    .cfg_tpl_write        (tpl_write),
    .cfg_tpl_addr         (tpl_addr),
    .cfg_tpl_wdata        (tpl_wdata),
    .cfg_tpl_ack          (cfg_tpl_ack[2]),
    .cfg_tpl_rdata        (cfg_tpl_rdata[2]),
    .cfg_status           (cfg_status[2]),
    .cg_port_req          (cg_port_req[2]),
    .cg_port_active       (cg_port_active[2]),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_mem         (bist_cmd_mem),
    .bist_cmd_write       (bist_cmd_write),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_data        (bist_cmd_data),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail[2])
  );

  pcs_port u_port3 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .phy_rx_clk_0         (phy_rx_clk_6),
    .phy_rx_rst_n_0       (phy_rx_rst_n_6),
    .phy_rx_clk_1         (phy_rx_clk_7),
    .phy_rx_rst_n_1       (phy_rx_rst_n_7),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[63:48]),
    .scan_out             (scan_out[63:48]),
    .mbist_mode           (mbist_mode),
    .phy_tx_data_0        (phy_tx_data_6),
    .phy_tx_valid_0       (phy_tx_valid_6),
    .phy_tx_coeff_0       (phy_tx_coeff_6),
    .phy_tx_elec_idle_0   (phy_tx_elec_idle_6),
    .phy_lane_sel_0       (phy_lane_sel_6),
    .phy_rx_data_0        (phy_rx_data_6),
    .phy_rx_valid_0       (phy_rx_valid_6),
    .phy_rx_elec_idle_0   (phy_rx_elec_idle_6),
    .mac_tx_data_0        (mac_tx_data_6),
    .mac_tx_datak_0       (mac_tx_datak_6),
    .mac_tx_valid_0       (mac_tx_valid_6),
    .mac_tx_start_block_0 (mac_tx_start_block_6),
    .mac_tx_sync_header_0 (mac_tx_sync_header_6),
    .mac_tx_os_0          (mac_tx_os_6),
    .mac_tx_elec_idle_0   (mac_tx_elec_idle_6),
    .mac_tx_ready_0       (mac_tx_ready_6),
    .mac_rx_data_0        (mac_rx_data_6),
    .mac_rx_datak_0       (mac_rx_datak_6),
    .mac_rx_valid_0       (mac_rx_valid_6),
    .mac_rx_start_block_0 (mac_rx_start_block_6),
    .mac_rx_sync_header_0 (mac_rx_sync_header_6),
    .mac_rx_os_0          (mac_rx_os_6),
    .mac_rx_status_0      (mac_rx_status_6),
    .mac_rx_elec_idle_0   (mac_rx_elec_idle_6),
    .alt_req_0            (alt_req_6),
    .alt_sel_0            (alt_sel_6),
    .alt_gnt_0            (alt_gnt_6),
    .phy_tx_data_1        (phy_tx_data_7),
    .phy_tx_valid_1       (phy_tx_valid_7),
    .phy_tx_coeff_1       (phy_tx_coeff_7),
    .phy_tx_elec_idle_1   (phy_tx_elec_idle_7),
    .phy_lane_sel_1       (phy_lane_sel_7),
    .phy_rx_data_1        (phy_rx_data_7),
    .phy_rx_valid_1       (phy_rx_valid_7),
    .phy_rx_elec_idle_1   (phy_rx_elec_idle_7),
    .mac_tx_data_1        (mac_tx_data_7),
    .mac_tx_datak_1       (mac_tx_datak_7),
    .mac_tx_valid_1       (mac_tx_valid_7),
    .mac_tx_start_block_1 (mac_tx_start_block_7),
    .mac_tx_sync_header_1 (mac_tx_sync_header_7),
    .mac_tx_os_1          (mac_tx_os_7),
    .mac_tx_elec_idle_1   (mac_tx_elec_idle_7),
    .mac_tx_ready_1       (mac_tx_ready_7),
    .mac_rx_data_1        (mac_rx_data_7),
    .mac_rx_datak_1       (mac_rx_datak_7),
    .mac_rx_valid_1       (mac_rx_valid_7),
    .mac_rx_start_block_1 (mac_rx_start_block_7),
    .mac_rx_sync_header_1 (mac_rx_sync_header_7),
    .mac_rx_os_1          (mac_rx_os_7),
    .mac_rx_status_1      (mac_rx_status_7),
    .mac_rx_elec_idle_1   (mac_rx_elec_idle_7),
    .alt_req_1            (alt_req_7),
    .alt_sel_1            (alt_sel_7),
    .alt_gnt_1            (alt_gnt_7),
    .phy_rate             (phy_rate_3),
    .phy_powerdown        (phy_powerdown_3),
    .pm_clkreq_n          (pm_clkreq_n_3),
    .pm_clkreq_oe         (pm_clkreq_oe_3),
    .mac_rate             (mac_rate_3),
    .mac_powerdown        (mac_powerdown_3),
    .mac_l1_substate      (mac_l1_substate_3),
    .mac_eq_phase         (mac_eq_phase_3),
    .mac_phy_status       (mac_phy_status_3),
    .mac_aligned          (mac_aligned_3),
    .mac_eq_timeout       (mac_eq_timeout_3),
    .eq_req_valid         (eq_req_valid[3]),
    .eq_req_data_0        (eq_req_data[3][0]),
    .eq_req_data_1        (eq_req_data[3][1]),
    .eq_phase             (eq_phase[3]),
    .eq_rsp_valid         (eq_rsp_valid[3]),
    .eq_rsp_data_0        (eq_rsp_data[0]),
    .eq_rsp_data_1        (eq_rsp_data[1]),
    .eq_timeout           (eq_timeout[3]),
    .cfg_ctrl             ({20'd0, port_ctrl[3]}),
    .cfg_tpl_req          (tpl_req[3]),
    .cfg_tpl_write        (tpl_write),
    .cfg_tpl_addr         (tpl_addr),
    .cfg_tpl_wdata        (tpl_wdata),
    .cfg_tpl_ack          (cfg_tpl_ack[3]),
    .cfg_tpl_rdata        (cfg_tpl_rdata[3]),
    .cfg_status           (cfg_status[3]),
    .cg_port_req          (cg_port_req[3]),
    .cg_port_active       (cg_port_active[3]),
    .bist_cmd_valid       (bist_cmd_valid),
    .bist_cmd_mem         (bist_cmd_mem),
    .bist_cmd_write       (bist_cmd_write),
    .bist_cmd_addr        (bist_cmd_addr),
    .bist_cmd_data        (bist_cmd_data),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail[3])
  );

  // SCAN
  // The top's own chains are stitched after synthesis, so their outputs are
  // tied low and their inputs are not used yet.
  assign scan_out[79:64] = 16'd0;

  /* verilator lint_off UNUSED */
  logic [15:0] unused_scan_in;
  assign unused_scan_in = scan_in[79:64];
  /* verilator lint_on UNUSED */

endmodule
