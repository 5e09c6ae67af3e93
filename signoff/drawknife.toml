# ==========================================================================
# drawknife.toml
# Sign-off configuration of the drawknife block
# ==========================================================================

include = "signoff/drawknife.limits.toml"
design  = "design.json"
patience = 3

# --------------------------------------------------------------------------
# Implementation views
# --------------------------------------------------------------------------

[files]
synth = "build/synth/drawknife.v"
def   = "build/route/drawknife.def"
gds   = "build/gds/drawknife.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets in shift mode
# --------------------------------------------------------------------------

# The specification gives port budgets for the functional mode only. In
# shift the same budgets, drivers and loads are kept, so the functional
# ports stay timed against the same outside world while scan runs.

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["load_*"]
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# --------------------------------------------------------------------------
# Scan, added by the layout flow
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
