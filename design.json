{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_apb_core.v",
    "rtl/hsr_apb_regs.v",
    "rtl/hsr_carry_save.v",
    "rtl/hsr_classify.v",
    "rtl/hsr_classify_seq.v",
    "rtl/hsr_classify_setup.v",
    "rtl/hsr_dispatch.v",
    "rtl/hsr_hub.v",
    "rtl/hsr_prim_in.v",
    "rtl/hsr_queue.v",
    "rtl/hsr_reset_sync.v",
    "rtl/hsr_rf_128x64.v",
    "rtl/hsr_rf_64x64.v",
    "rtl/hsr_sample_store.v",
    "rtl/hsr_spine.v",
    "rtl/hsr_sram_256x128.v",
    "rtl/hsr_summary.v",
    "rtl/hsr_sync.v",
    "rtl/hsr_vis_out.v",
    "rtl/hsr_clock_gate.v",
    "rtl/hsr_lane.v",
    "rtl/hsr_pair_buffer.v",
    "rtl/hsr_sample_regs.v",
    "rtl/hsr_tile_csa.v",
    "rtl/hsr_tile_ctrl.v",
    "rtl/hsr_tile_issue.v",
    "rtl/hsr_tile_setup.v",
    "rtl/hsr_tile.v",
    "rtl/hsr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsr_top_tb",
    "files": [
      "tb/hsr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=split",
      "+test=mix",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=backpressure +seed=3 +case=mix",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb",
      "+test=apb",
      "+test=bounds",
      "+test=reset_apb_intake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "hsr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsr_top/setup.tcl",
    "sdc": [
      "constraints/hsr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
