{
  "top": "srch_slice",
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
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "srch_tb",
    "files": ["rtl/top/*.sv", "tb/srch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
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
      "+test=wake_irq"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srch_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/srch_slice_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Comparison of Initial Cell Search Algorithms for W-CDMA Systems"]}
}
