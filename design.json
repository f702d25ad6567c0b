{
  "top": "bfn",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/revision_bit.sv",
    "rtl/clock_mux.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset_sync.sv",
    "rtl/scan_clock_gen.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/apb_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/elem_rx.sv",
    "rtl/weight_unit.sv",
    "rtl/bank_port.sv",
    "rtl/buffer_ctrl.sv",
    "rtl/butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/drain_unit.sv",
    "rtl/bfn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bfn_tb",
    "files": ["tb/bfn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=commits",
      "+test=backpressure",
      "+test=pending",
      "+test=malformed",
      "+test=presetn",
      "+test=rstn",
      "+test=saturation",
      "+test=mbist",
      "+test=scan",
      "+test=capture",
      "+test=drain_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bfn_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bfn_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
