{
  "top": "hermippe_demod",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_dsp", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_fec", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_dsp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fec_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hermippe_demod_tb",
    "files": ["tb/hermippe_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_sample_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
