{
  "top": "faenzal_pcs",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_32x46_2clk.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/tx_coder.sv",
    "build/eco/src/rtl/rx_aligner.sv",
    "build/eco/src/rtl/rx_elastic.sv",
    "build/eco/src/rtl/rx_decoder.sv",
    "build/eco/src/rtl/pcs_lane.sv",
    "build/eco/src/rtl/os_replay.sv",
    "build/eco/src/rtl/lane_deskew.sv",
    "build/eco/src/rtl/port_power.sv",
    "build/eco/src/rtl/lane_handover.sv",
    "build/eco/src/rtl/port_eq_if.sv",
    "build/eco/src/rtl/pcs_port.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/eq_engine.sv",
    "build/eco/src/rtl/eq_log.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/clock_gate_ctrl.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/faenzal_pcs.sv"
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
      "build/eco/src/tb/sram_activity_pkg.sv",
      "build/eco/src/tb/faenzal_tb.sv"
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
