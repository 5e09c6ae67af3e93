{
  "top": "drawknife",
  "files": [
    "build/fast/src/rtl/apb_regs.sv",
    "build/fast/src/rtl/av1_cost.sv",
    "build/fast/src/rtl/av1_interval.sv",
    "build/fast/src/rtl/av1_rate.sv",
    "build/fast/src/rtl/av1_update.sv",
    "build/fast/src/rtl/bank_arbiter.sv",
    "build/fast/src/rtl/bank_crossbar.sv",
    "build/fast/src/rtl/bank_slice.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/core_regs.sv",
    "build/fast/src/rtl/cost_accumulator.sv",
    "build/fast/src/rtl/desc_dispatch.sv",
    "build/fast/src/rtl/drawknife.sv",
    "build/fast/src/rtl/hevc_cost_table.sv",
    "build/fast/src/rtl/hevc_state_update.sv",
    "build/fast/src/rtl/lane.sv",
    "build/fast/src/rtl/lane_fifo.sv",
    "build/fast/src/rtl/log2_table.sv",
    "build/fast/src/rtl/prefix_adder.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/result_merge.sv",
    "build/fast/src/rtl/sram_64x256.sv",
    "build/fast/src/rtl/sram_64x28.sv",
    "build/fast/src/rtl/state_loader.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/tag_array.sv",
    "build/fast/src/rtl/token_arbiter.sv"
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
