{
  "top": "txa_subblock",
  "files": [
    "rtl/txa_pkg.sv",
    "rtl/common/txa_clock_gate.sv",
    "rtl/common/txa_sram_256x128.sv",
    "rtl/subblock/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txa_tb",
    "files": [
      "rtl/common/txa_sync.sv",
      "rtl/common/txa_sram_256x64.sv",
      "rtl/common/txa_sram_256x32.sv",
      "rtl/top/*.sv",
      "tb/txa_tb_pkg.sv",
      "tb/txa_tb_source.sv",
      "tb/txa_tb_lanes.sv",
      "tb/txa_tb_ring.sv",
      "tb/txa_tb_rx.sv",
      "tb/txa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_subblock0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=preeht",
      "+test=puncture",
      "+test=ofdma",
      "+test=back_to_back",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=malformed",
      "+test=mapper_errors",
      "+test=ring",
      "+test=fill"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/txa_subblock/config.mk",
    "sdc": [
      "flow/sdc/txa_subblock.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "spec": "doc/spec.rst",
  "model": "model/txa_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
