kind = "block"
kit = "asap7"
cells = 160000

[limits]
# The block's share of the 3% static drop, as release 1.1 reads it, so the
# chip's share stays as the integration notes give it.
ir_drop_pct = 2.44

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.6
macro_mw.fakeram7_64x28 = 0.3

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_throughput"
min = 3.95

[[goal]]
figure = "bench_burst_rate"
min = 1.0

[[goal]]
figure = "bench_result_latency"
max = 10

# Release 2.1 keeps the outline and pins of release 1.1: 241.542 x
# 193.860 um die (core 237.222 x 189.540 um, 66% utilization, aspect 1.25).
[[goal]]
figure = "die_area_um2"
max = 46826

# Power on the sustained workload at the typical corner, with the memories'
# stated power included: at most 70 mW, the budget release 1.2 meets,
# against release 2.0's 121.9 mW.
[[goal]]
figure = "power_mw"
max = 70
