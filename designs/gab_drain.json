{
  "top": "gab_drain",
  "files": [
    "rtl/gab_pkg.sv",
    "rtl/gab_clock_gate.sv",
    "rtl/gab_stage_ram_64x256.sv",
    "rtl/gab_drain.sv",
    "rtl/gab_drain_output.sv",
    "rtl/gab_drain_regs.sv",
    "rtl/gab_drain_scoreboard.sv",
    "rtl/gab_drain_select.sv",
    "rtl/gab_drain_staging.sv",
    "rtl/gab_drain_walker.sv"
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
    "top": "gab_tile_tb",
    "files": [
      "tb/gab_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_drain",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gab_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gab_drain.func.sdc"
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
