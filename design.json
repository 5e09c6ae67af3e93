{
  "top": "drawknife",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "drawknife_tb",
    "files": ["tb/drawknife_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/drawknife_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
