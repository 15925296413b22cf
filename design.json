{
  "top": "trk_top",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_state_rf.sv",
    "rtl/trk_array_test.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_part_ctrl.sv",
    "rtl/trk_part.sv",
    "rtl/trk_clk_rst.sv",
    "rtl/trk_apb.sv",
    "rtl/trk_spine.sv",
    "rtl/trk_pred_buf.sv",
    "rtl/trk_proj.sv",
    "rtl/trk_meas_out.sv",
    "rtl/trk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6368,
      "target_ns": 7.6368
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "model/trk_model_pkg.sv",
      "tb/trk_tb_if.sv",
      "tb/trk_bench_pkg.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hold",
      "+test=resets",
      "+test=tracking"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trk_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "trk_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_top/config.mk",
    "sdc": [
      "constraints/trk_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
