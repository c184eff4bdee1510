{
  "top": "chiayi_de",
  "files": [
    "build/eco1/src/rtl/sky130/sram_512x32.sv",
    "build/eco1/src/rtl/sky130/clock_gate.sv",
    "build/eco1/src/rtl/*.sv"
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
      "build/eco1/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/*"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=borders +cases=build/eco1/src/tests/cases",
      "+test=period +cases=build/eco1/src/tests/cases",
      "+test=images +cases=build/eco1/src/tests/cases",
      "+test=registers +cases=build/eco1/src/tests/cases",
      "+test=pixel_reset +cases=build/eco1/src/tests/cases",
      "+test=register_reset +cases=build/eco1/src/tests/cases",
      "+test=reset_sweep +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=reset_sweep +seed=2 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco1/src/tests/cases",
      "+test=output_range +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/chiayi_de_model.py",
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
