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
