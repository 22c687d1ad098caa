{
  "top": "nprach_top",
  "files": [
    "rtl/nprach_sync.sv",
    "rtl/nprach_reset_sync.sv",
    "rtl/nprach_clock_gate.sv",
    "rtl/nprach_pipe.sv",
    "rtl/nprach_prefix_add.sv",
    "rtl/nprach_hist_mem.sv",
    "rtl/nprach_corr_mem.sv",
    "rtl/nprach_xform_mem.sv",
    "rtl/nprach_sincos.sv",
    "rtl/nprach_cfg_port.sv",
    "rtl/nprach_regs.sv",
    "rtl/nprach_gather.sv",
    "rtl/nprach_lane.sv",
    "rtl/nprach_xform.sv",
    "rtl/nprach_peak.sv",
    "rtl/nprach_drift_est.sv",
    "rtl/nprach_report.sv",
    "rtl/nprach_seq.sv",
    "rtl/nprach_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nprach_tb",
    "files": ["tb/nprach_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=descending",
      "+test=occasions",
      "+test=config",
      "+test=extreme",
      "+test=startup",
      "+test=rounding",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nprach_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/nprach_func.sdc", "constraints/nprach_shift.sdc"]
  },
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
