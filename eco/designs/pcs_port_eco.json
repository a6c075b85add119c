{
  "top": "pcs_port",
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
    "build/eco/src/rtl/pcs_port.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_rx_rst_n_1",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faenzal_tb",
    "files": [
      "build/eco/src/rtl/sram_256x64.sv",
      "build/eco/src/rtl/eq_engine.sv",
      "build/eco/src/rtl/eq_log.sv",
      "build/eco/src/rtl/apb_regs.sv",
      "build/eco/src/rtl/clock_gate_ctrl.sv",
      "build/eco/src/rtl/mbist_ctrl.sv",
      "build/eco/src/rtl/faenzal_pcs.sv",
      "build/eco/src/tb/sram_activity_pkg.sv",
      "build/eco/src/tb/faenzal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_port0",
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
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_port.cfg",
    "sdc": [
      "sdc/pcs_port_func.sdc"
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
