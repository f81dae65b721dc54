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
      "rtl/gab_axi_bridge.sv",
      "rtl/gab_axi_slave.sv",
      "rtl/gab_fp32_add.sv",
      "rtl/gab_fp32_align.sv",
      "rtl/gab_fp32_leading_zeros.sv",
      "rtl/gab_fp32_prefix_adder.sv",
      "rtl/gab_regfile_128x64.sv",
      "rtl/gab_reset_reg.sv",
      "rtl/gab_return_merge.sv",
      "rtl/gab_slice.sv",
      "rtl/gab_tile.sv",
      "rtl/gab_xbar.sv",
      "rtl/gab_xbar_arbiter.sv",
      "tb/gab_tb_pkg.sv",
      "tb/gab_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "instance": "dut.u_drain",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=one_word",
      "+test=same_word",
      "+test=drain,walk_deep",
      "+test=axi,axi_registered_outputs",
      "+test=core_reset,reset_one_cycle",
      "+test=axi_reset",
      "+test=overrun",
      "+test=fp32,bucket_edges",
      "+test=drain_corner,bucket_states",
      "+test=model_traces"
    ],
    "timescale": "1ns/1ps"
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
