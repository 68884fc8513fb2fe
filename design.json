{
  "top": "sgc_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "ahb_clk", "period_ns": 20, "target_ns": 20},
    {"port": "fs_clk", "period_ns": 8, "target_ns": 8}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_rst_n", "active": "low", "sync": false},
    {"port": "fs_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sgc_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hold",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_fs",
      "+test=access",
      "+test=keystone_lock",
      "+test=geometry",
      "+test=search",
      "+test=hold_to_run",
      "+test=degenerate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgc_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pair_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
