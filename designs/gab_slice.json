{
  "top": "gab_slice",
  "files": [
    "rtl/gab_pkg.sv",
    "rtl/gab_clock_gate.sv",
    "rtl/gab_regfile_128x64.sv",
    "rtl/gab_fp32_add.sv",
    "rtl/gab_fp32_align.sv",
    "rtl/gab_fp32_leading_zeros.sv",
    "rtl/gab_fp32_prefix_adder.sv",
    "rtl/gab_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gab_slice_tb",
    "files": [
      "tb/gab_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "plusargs": [
      "+test=timing",
      "+test=forward",
      "+test=fp32",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gab_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gab_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
