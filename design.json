{
  "top": "hermippe_demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/buf_sync.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/combiner.sv",
    "rtl/correlator.sv",
    "rtl/deinterleaver.sv",
    "rtl/detector.sv",
    "rtl/dsp_path.sv",
    "rtl/equalizer.sv",
    "rtl/estimator.sv",
    "rtl/fec_reader.sv",
    "rtl/framer.sv",
    "rtl/func_history.sv",
    "rtl/gated_reg.sv",
    "rtl/hermippe_demod.sv",
    "rtl/partner_rst_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rst_sync.sv",
    "rtl/smp_in.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/status_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/weight_update.sv",
    "rtl/window_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_fec",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hermippe_demod_tb",
    "files": [
      "tb/hermippe_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=syncloss",
      "+test=backpressure",
      "+test=reset_dsp",
      "+test=reset_fec",
      "+test=reset_ring",
      "+test=reset_offsets",
      "+test=reset_random +seed=1 +rounds=4",
      "+test=ring",
      "+test=config",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}