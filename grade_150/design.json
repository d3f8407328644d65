{
  "top": "hermippe_demod",
  "files": [
    "build/grade_150/src/rtl/demod_pkg.sv",
    "build/grade_150/src/rtl/buf_sync.sv",
    "build/grade_150/src/rtl/cfg_sync.sv",
    "build/grade_150/src/rtl/clock_controller.sv",
    "build/grade_150/src/rtl/clock_gate.sv",
    "build/grade_150/src/rtl/clock_mux.sv",
    "build/grade_150/src/rtl/combiner.sv",
    "build/grade_150/src/rtl/correlator.sv",
    "build/grade_150/src/rtl/deinterleaver.sv",
    "build/grade_150/src/rtl/detector.sv",
    "build/grade_150/src/rtl/dsp_path.sv",
    "build/grade_150/src/rtl/equalizer.sv",
    "build/grade_150/src/rtl/estimator.sv",
    "build/grade_150/src/rtl/fec_reader.sv",
    "build/grade_150/src/rtl/framer.sv",
    "build/grade_150/src/rtl/gated_reg.sv",
    "build/grade_150/src/rtl/hermippe_demod.sv",
    "build/grade_150/src/rtl/partner_rst_sync.sv",
    "build/grade_150/src/rtl/ring_node.sv",
    "build/grade_150/src/rtl/rst_sync.sv",
    "build/grade_150/src/rtl/smp_in.sv",
    "build/grade_150/src/rtl/sram_1p_256x32.sv",
    "build/grade_150/src/rtl/sram_1p_256x64.sv",
    "build/grade_150/src/rtl/sram_2p_256x32.sv",
    "build/grade_150/src/rtl/status_sync.sv",
    "build/grade_150/src/rtl/sync_2ff.sv",
    "build/grade_150/src/rtl/weight_update.sv",
    "build/grade_150/src/rtl/window_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "build/grade_150/src/tb/hermippe_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade_150/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": {
      "test=workload": "+test=workload +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=gaps": "+test=gaps +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=syncloss": "+test=syncloss +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=backpressure": "+test=backpressure +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=reset_dsp": "+test=reset_dsp +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=reset_fec": "+test=reset_fec +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=reset_ring": "+test=reset_ring +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=reset_offsets": "+test=reset_offsets +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=reset_random,seed=1,rounds=4": "+test=reset_random +seed=1 +rounds=4 +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=ring": "+test=ring +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=config": "+test=config +cases=build/grade_150/src/tests/cases +period_ns=6.667",
      "test=reset_transfer": "+test=reset_transfer +cases=build/grade_150/src/tests/cases +period_ns=6.667"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_150/src/model/demod_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "grade_150/config.mk",
    "sdc": [
      "grade_150/constraints/func.sdc"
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
