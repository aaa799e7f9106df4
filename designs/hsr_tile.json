{
  "top": "hsr_tile",
  "files": [
    "rtl/hsr_clock_gate.v",
    "rtl/hsr_lane.v",
    "rtl/hsr_pair_buffer.v",
    "rtl/hsr_sample_regs.v",
    "rtl/hsr_tile_csa.v",
    "rtl/hsr_tile_ctrl.v",
    "rtl/hsr_tile_issue.v",
    "rtl/hsr_tile_setup.v",
    "rtl/hsr_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hsr_tile_tb",
    "files": [
      "tb/hsr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=forward",
      "+test=backtoback",
      "+test=roundclamp",
      "+test=accept",
      "+test=swaps",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsr_tile/setup.tcl",
    "sdc": [
      "constraints/hsr_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
