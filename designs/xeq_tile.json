{
  "top": "xeq_tile",
  "files": [
    "rtl/common/xeq_pkg.sv",
    "rtl/common/xeq_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "xeq_column_tb",
    "files": [
      "rtl/common/xeq_synchronizer.sv",
      "rtl/common/xeq_reset_synchronizer.sv",
      "rtl/head/*.sv",
      "rtl/xeq_column.sv",
      "tb/xeq_column_model.sv",
      "tb/xeq_column_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/xeq_column_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xeq_tile.func.sdc"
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