{
  "top": "srch_top",
  "files": [
    "rtl/common/srch_pkg.sv",
    "rtl/common/srch_sync.sv",
    "rtl/common/srch_reset_sync.sv",
    "rtl/common/srch_icg.sv",
    "rtl/common/srch_clamp.sv",
    "rtl/common/srch_ram_1p.sv",
    "rtl/common/srch_code_step.sv",
    "rtl/common/srch_code_out.sv",
    "rtl/common/srch_mask_slew.sv",
    "rtl/models/fakeram7_2048x39.v",
    "rtl/models/fakeram7_128x64.v",
    "rtl/models/fakeram_256x64.v",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "srch_tb",
    "files": ["tb/srch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=sleep",
      "+test=one_carrier",
      "+test=backpressure",
      "+test=secded",
      "+test=pn_wrap",
      "+test=job_boundary",
      "+test=tracker",
      "+test=finger_turns",
      "+test=wake_irq"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srch_model.py",
  "macros": ["srch_slice", "fakeram7_2048x39", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": null},
  "goal": {"figure": "hypothesis_interval_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Comparison of Initial Cell Search Algorithms for W-CDMA Systems"]}
}
