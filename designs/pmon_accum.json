{
  "top": "pmon_accum",
  "files": [
    "rtl/pmon_pkg.sv",
    "rtl/pmon_clock_gate.sv",
    "rtl/pmon_parity.sv",
    "rtl/pmon_regfile_64x64.sv",
    "rtl/pmon_accum_sequencer.sv",
    "rtl/pmon_accum_lane.sv",
    "rtl/pmon_accum_tree.sv",
    "rtl/pmon_accum.sv"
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
  "bench": {
    "top": "pmon_tb",
    "files": [
      "tb/pmon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "instance": "dut.u_accum0",
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmon_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pmon_accum.func.sdc"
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
