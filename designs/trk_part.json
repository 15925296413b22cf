{
  "top": "trk_part",
  "files": [
    "rtl/trk_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_state_rf.sv",
    "rtl/trk_array_test.sv",
    "rtl/trk_sram_512x64.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_part_ctrl.sv",
    "rtl/trk_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.6368,
      "target_ns": 7.6368
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "trk_part_work_tb",
    "files": [
      "model/trk_model_pkg.sv",
      "tb/trk_part_work_if.sv",
      "tb/trk_part_work_pkg.sv",
      "tb/trk_part_work_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 7,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=queue",
      "+test=epochs",
      "+test=backpressure",
      "+test=overruns",
      "+test=tracking"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/trk_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trk_part/config.mk",
    "sdc": [
      "constraints/trk_part_func.sdc"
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
