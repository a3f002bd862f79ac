{
  "top": "lazurite",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sequencer.sv",
    "rtl/ingress.sv",
    "rtl/line_buffer.sv",
    "rtl/motion_estimator.sv",
    "rtl/cordic.sv",
    "rtl/coefficient_memory.sv",
    "rtl/booth_multiplier.sv",
    "rtl/combiner_lane.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver.sv",
    "rtl/egress.sv",
    "rtl/register_file.sv",
    "rtl/ahb_bridge.sv",
    "rtl/lazurite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lazurite_tb",
    "files": [
      "tb/lazurite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=calibration",
      "+test=backpressure",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=tags",
      "+test=review",
      "+test=bus"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lazurite_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
