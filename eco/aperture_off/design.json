{
  "top": "hermippe_demod",
  "files": [
    "build/aperture_off/src/rtl/demod_pkg.sv",
    "build/aperture_off/src/rtl/buf_sync.sv",
    "build/aperture_off/src/rtl/cfg_sync.sv",
    "build/aperture_off/src/rtl/clock_controller.sv",
    "build/aperture_off/src/rtl/clock_gate.sv",
    "build/aperture_off/src/rtl/clock_mux.sv",
    "build/aperture_off/src/rtl/combiner.sv",
    "build/aperture_off/src/rtl/correlator.sv",
    "build/aperture_off/src/rtl/deinterleaver.sv",
    "build/aperture_off/src/rtl/detector.sv",
    "build/aperture_off/src/rtl/dsp_path.sv",
    "build/aperture_off/src/rtl/equalizer.sv",
    "build/aperture_off/src/rtl/estimator.sv",
    "build/aperture_off/src/rtl/fec_reader.sv",
    "build/aperture_off/src/rtl/framer.sv",
    "build/aperture_off/src/rtl/gated_reg.sv",
    "build/aperture_off/src/rtl/hermippe_demod.sv",
    "build/aperture_off/src/rtl/partner_rst_sync.sv",
    "build/aperture_off/src/rtl/ring_node.sv",
    "build/aperture_off/src/rtl/rst_sync.sv",
    "build/aperture_off/src/rtl/smp_in.sv",
    "build/aperture_off/src/rtl/sram_1p_256x32.sv",
    "build/aperture_off/src/rtl/sram_1p_256x64.sv",
    "build/aperture_off/src/rtl/sram_2p_256x32.sv",
    "build/aperture_off/src/rtl/status_sync.sv",
    "build/aperture_off/src/rtl/sync_2ff.sv",
    "build/aperture_off/src/rtl/weight_update.sv",
    "build/aperture_off/src/rtl/window_writer.sv"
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
      "build/aperture_off/src/tb/hermippe_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/aperture_off/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": {
      "test=workload": "+test=workload +cases=build/aperture_off/src/tests/cases",
      "test=gaps": "+test=gaps +cases=build/aperture_off/src/tests/cases",
      "test=syncloss": "+test=syncloss +cases=build/aperture_off/src/tests/cases",
      "test=backpressure": "+test=backpressure +cases=build/aperture_off/src/tests/cases",
      "test=reset_dsp": "+test=reset_dsp +cases=build/aperture_off/src/tests/cases",
      "test=reset_fec": "+test=reset_fec +cases=build/aperture_off/src/tests/cases",
      "test=reset_ring": "+test=reset_ring +cases=build/aperture_off/src/tests/cases",
      "test=reset_offsets": "+test=reset_offsets +cases=build/aperture_off/src/tests/cases",
      "test=reset_random,seed=1,rounds=4": "+test=reset_random +seed=1 +rounds=4 +cases=build/aperture_off/src/tests/cases",
      "test=ring": "+test=ring +cases=build/aperture_off/src/tests/cases",
      "test=config": "+test=config +cases=build/aperture_off/src/tests/cases",
      "test=reset_transfer": "+test=reset_transfer +cases=build/aperture_off/src/tests/cases"
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/aperture_off/src/model/demod_model.py",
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
