{
  "top": "grillet",
  "files": [
    "rtl/grillet_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/kit/ihp/mem_1p_512x64.sv",
    "rtl/kit/ihp/mem_2p_256x32.sv",
    "rtl/kit/ihp/clock_gate.sv",
    "rtl/frame_fill.sv",
    "rtl/frame_buffer.sv",
    "rtl/sample_align.sv",
    "rtl/mixer_lane.sv",
    "rtl/mixer_array.sv",
    "rtl/chip_integrator.sv",
    "rtl/chip_buffer.sv",
    "rtl/despreader.sv",
    "rtl/cube.sv",
    "rtl/peak_search.sv",
    "rtl/cancel_unit.sv",
    "rtl/report_tx.sv",
    "rtl/survey_ctrl.sv",
    "rtl/reg_front.sv",
    "rtl/reg_file.sv",
    "rtl/grillet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_reg",
      "period_ns": 20.83,
      "target_ns": 20.83
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grillet_tb",
    "files": [
      "tb/grillet_model.sv",
      "tb/grillet_scene.sv",
      "tb/grillet_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cancel,sweep_reset,gain_64",
      "+test=stalls +seed=3",
      "+test=framing",
      "+test=core_reset",
      "+test=reg_reset,cut_write",
      "+test=resets +seed=5",
      "+test=tie",
      "+test=commit,commit_write",
      "+test=cube_read,pair_capture,test_mode",
      "+test=report_reset,reset_edges",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/grillet_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/grillet.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}