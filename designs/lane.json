{
  "top": "lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.9412
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "rtl/denoiser/*.sv",
      "rtl/chest/*.sv",
      "tb/*.sv"
    ],
    "instance": "dut.u_lane0",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=settings +seed=5",
      "+test=short",
      "+test=fullscale",
      "+test=lowsnr",
      "+test=mismatch",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=11",
      "+test=reset_min +seed=13",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane.sdc"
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
