{
  "top": "drawknife",
  "files": [
    "build/count/src/rtl/apb_regs.sv",
    "build/count/src/rtl/av1_cost.sv",
    "build/count/src/rtl/av1_interval.sv",
    "build/count/src/rtl/av1_rate.sv",
    "build/count/src/rtl/av1_update.sv",
    "build/count/src/rtl/bank_arbiter.sv",
    "build/count/src/rtl/bank_crossbar.sv",
    "build/count/src/rtl/clock_gate.sv",
    "build/count/src/rtl/core_regs.sv",
    "build/count/src/rtl/cost_accumulator.sv",
    "build/count/src/rtl/desc_dispatch.sv",
    "build/count/src/rtl/drawknife.sv",
    "build/count/src/rtl/hevc_cost_table.sv",
    "build/count/src/rtl/hevc_state_update.sv",
    "build/count/src/rtl/lane.sv",
    "build/count/src/rtl/lane_fifo.sv",
    "build/count/src/rtl/log2_table.sv",
    "build/count/src/rtl/prefix_adder.sv",
    "build/count/src/rtl/reset_sync.sv",
    "build/count/src/rtl/result_merge.sv",
    "build/count/src/rtl/sram_64x256.sv",
    "build/count/src/rtl/sram_64x28.sv",
    "build/count/src/rtl/state_loader.sv",
    "build/count/src/rtl/sync_2ff.sv",
    "build/count/src/rtl/tag_array.sv",
    "build/count/src/rtl/token_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "+test=workload +period_ns=0.625",
      "+test=burst +period_ns=0.625",
      "+test=latency +period_ns=0.625",
      "+test=rotation +period_ns=0.625",
      "+test=reuse +period_ns=0.625",
      "+test=conflicts +period_ns=0.625",
      "+test=limits +period_ns=0.625",
      "+test=backpressure +period_ns=0.625",
      "+test=loads +period_ns=0.625",
      "+test=core_reset +period_ns=0.625",
      "+test=apb_reset +period_ns=0.625",
      "+test=random +seed=1 +period_ns=0.625"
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
      "constraints/fast_func.sdc"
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
