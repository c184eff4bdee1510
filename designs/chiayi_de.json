{
  "top": "chiayi_de",
  "files": [
    "rtl/sky130/sram_512x32.sv",
    "rtl/sky130/clock_gate.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.626,
      "target_ns": 12.626
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "chiayi_de_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=borders",
      "+test=period",
      "+test=images",
      "+test=registers",
      "+test=pixel_reset",
      "+test=register_reset",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chiayi_de_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/chiayi_de/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
