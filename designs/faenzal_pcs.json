{
  "top": "faenzal_pcs",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_32x46_2clk.sv",
    "rtl/sram_256x32.sv",
    "rtl/tx_coder.sv",
    "rtl/rx_aligner.sv",
    "rtl/rx_elastic.sv",
    "rtl/rx_decoder.sv",
    "rtl/pcs_lane.sv",
    "rtl/os_replay.sv",
    "rtl/lane_deskew.sv",
    "rtl/port_power.sv",
    "rtl/lane_handover.sv",
    "rtl/port_eq_if.sv",
    "rtl/pcs_port.sv",
    "rtl/sram_256x64.sv",
    "rtl/eq_engine.sv",
    "rtl/eq_log.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/faenzal_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_rx_clk_0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "phy_rx_clk_7",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faenzal_tb",
    "files": [
      "tb/sram_activity_pkg.sv",
      "tb/faenzal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +squelch",
      "+test=partial +seed=3",
      "+test=rates +seed=4",
      "+test=eq_contention +seed=5",
      "+test=eq_errors +seed=6",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=handover +seed=9",
      "+test=power_states +seed=10",
      "+test=registers +seed=11",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "pcs_port",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/faenzal_pcs.cfg",
    "sdc": [
      "sdc/faenzal_pcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_loop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
