{
  "top": "mattole_fwd",
  "files": [
    "rtl/fwd_pkg.sv",
    "rtl/fwd_sram_256x64.sv",
    "rtl/fwd_sram_256x32.sv",
    "rtl/fwd_clock_gate.sv",
    "rtl/fwd_sync.sv",
    "rtl/fwd_reset_sync.sv",
    "rtl/fwd_crc32.sv",
    "rtl/fwd_ingress.sv",
    "rtl/fwd_lookup.sv",
    "rtl/fwd_ingress_fifo.sv",
    "rtl/fwd_egress_arb.sv",
    "rtl/fwd_xbar.sv",
    "rtl/fwd_rewriter.sv",
    "rtl/fwd_egress_buf.sv",
    "rtl/fwd_apb.sv",
    "rtl/fwd_stats.sv",
    "rtl/fwd_timeout.sv",
    "rtl/mattole_fwd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mattole_fwd_tb",
    "files": ["tb/mattole_fwd_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=multicast",
      "+test=priority",
      "+test=errors",
      "+test=bursts",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=timeout"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fwd_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/mattole_fwd.func.sdc"]},
  "goal": {"figure": "bench_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
