{
  "top": "txa_top",
  "files": [
    "rtl/txa_pkg.sv",
    "rtl/common/*.sv",
    "rtl/subblock/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "txa_tb",
    "files": [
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
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "txa_subblock"
  ],
  "flow": {
    "config": "flow/txa_top/config.mk",
    "sdc": [
      "flow/sdc/txa_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_tones_per_cycle",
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
