{
  "top": "mxu",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_sram.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_fill_slice.sv",
    "rtl/mxu_fill.sv",
    "rtl/mxu_width.sv",
    "rtl/mxu_counter.sv",
    "rtl/mxu_seq.sv",
    "rtl/mxu_wload.sv",
    "rtl/mxu_reduce.sv",
    "rtl/mxu_result.sv",
    "rtl/mxu_regs.sv",
    "rtl/mxu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb_pkg.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=zeros",
      "+test=passes",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=pressure",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=capture",
      "+test=reset_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu/config.mk",
    "sdc": [
      "sdc/mxu.func.sdc",
      "sdc/mxu.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
