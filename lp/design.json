{
  "top": "drawknife",
  "files": [
    "build/lp/src/rtl/apb_regs.sv",
    "build/lp/src/rtl/av1_cost.sv",
    "build/lp/src/rtl/av1_interval.sv",
    "build/lp/src/rtl/av1_rate.sv",
    "build/lp/src/rtl/av1_update.sv",
    "build/lp/src/rtl/bank_arbiter.sv",
    "build/lp/src/rtl/bank_crossbar.sv",
    "build/lp/src/rtl/bank_slice.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/core_regs.sv",
    "build/lp/src/rtl/cost_accumulator.sv",
    "build/lp/src/rtl/desc_dispatch.sv",
    "build/lp/src/rtl/drawknife.sv",
    "build/lp/src/rtl/hevc_cost_table.sv",
    "build/lp/src/rtl/hevc_state_update.sv",
    "build/lp/src/rtl/lane.sv",
    "build/lp/src/rtl/lane_fifo.sv",
    "build/lp/src/rtl/log2_table.sv",
    "build/lp/src/rtl/prefix_adder.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/result_merge.sv",
    "build/lp/src/rtl/sram_64x256.sv",
    "build/lp/src/rtl/sram_64x28.sv",
    "build/lp/src/rtl/state_loader.sv",
    "build/lp/src/rtl/sync_2ff.sv",
    "build/lp/src/rtl/tag_array.sv",
    "build/lp/src/rtl/token_arbiter.sv"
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
      "build/count/src/tb/drawknife_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/count/cases"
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
  "model": "build/count/src/model/drawknife_model.py",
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
