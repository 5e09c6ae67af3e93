{
  "top": "drawknife",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/av1_cost.sv",
    "rtl/av1_interval.sv",
    "rtl/av1_rate.sv",
    "rtl/av1_update.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/cost_accumulator.sv",
    "rtl/desc_dispatch.sv",
    "rtl/drawknife.sv",
    "rtl/hevc_cost_table.sv",
    "rtl/hevc_state_update.sv",
    "rtl/lane.sv",
    "rtl/lane_fifo.sv",
    "rtl/log2_table.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_sync.sv",
    "rtl/result_merge.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/state_loader.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_array.sv",
    "rtl/token_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drawknife_tb",
    "files": [
      "tb/drawknife_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=rotation",
      "+test=reuse",
      "+test=conflicts",
      "+test=limits",
      "+test=backpressure",
      "+test=loads",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drawknife_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
