{
  "top": "xeq_column",
  "files": [
    "rtl/common/xeq_pkg.sv",
    "rtl/common/xeq_clock_gate.sv",
    "rtl/common/xeq_synchronizer.sv",
    "rtl/common/xeq_reset_synchronizer.sv",
    "rtl/tile/*.sv",
    "rtl/head/*.sv",
    "rtl/xeq_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xeq_column_tb",
    "files": [
      "tb/xeq_column_model.sv",
      "tb/xeq_column_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=offsets +seed=2",
      "+test=barrier +seed=3",
      "+test=invalid +seed=4",
      "+test=offset_write +seed=5",
      "+test=offset_race +seed=12 +reg_phase_ns=0.81",
      "+test=power_cycle +seed=6",
      "+test=exchange_reset +seed=7",
      "+test=register_reset +seed=8",
      "+test=register_port +seed=9",
      "+test=rail_fault +seed=10",
      "+test=scan_mode +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/xeq_column_model.sv",
  "macros": [
    "xeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xeq_column.func.sdc"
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
