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
def   = "build/eco/drawknife.def"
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
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.apb_request", "u_apb_regs.apb_clear_request", "u_core_regs.core_ack", "u_core_regs.core_reset_flag"]
reason = "four-phase request, acknowledge and reset-flag handshake between pclk and clk, each through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.apb_index", "u_apb_regs.apb_write", "u_apb_regs.apb_write_data"]
reason = "held register address and write data, loaded a pclk period before the request is launched and bounded to one clk period, so stable from before the clk edge that first sees the request until the handshake ends"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.core_read_data"]
reason = "held read data, loaded a clk period before the acknowledge is launched and bounded to 450 ps, 230 ps less than that lead, so stable at its synchronizer from before the pclk edge that first sees the acknowledge until the handshake ends"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage"]
modes  = ["func"]
reason = "APB reset pin into its two-flop synchronizer"

# --------------------------------------------------------------------------
# Netlist structure
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk flops to clk flops"

[[allow]]
what   = "unread_input"
names  = ["desc_data", "pwdata", "paddr"]
reason = "descriptor bits 28:16 and 11:10 of every slot, pwdata bits above the widest writable field and paddr[1:0] are ignored by the interface"

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "apb_regs"
text   = ["default: begin"]
reason = "the access state resets to IDLE and moves only among its three named codes, so the fourth code never occurs"

[[coverage.exclude]]
module = "desc_dispatch"
text   = ["if (slot_of(lane_index, j) < 8) begin", "if (slot_of(l, j) < 8) begin"]
reason = "at LANES = 4 each lane has exactly two slot positions, both inside the beat"

# --------------------------------------------------------------------------
# Scan, added by the layout flow
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
# Each rail is fed at points on its M9 straps, 50 um apart along the strap
# and on the strap nearest each 50 um column, standing for the bump array
# above the block. Generated by flow/power_sources.tcl from the final layout.
sources.VDD = [
    ["M9", 27.760, 27.151],
    ["M9", 27.760, 77.151],
    ["M9", 27.760, 127.151],
    ["M9", 27.760, 177.151],
    ["M9", 76.360, 27.151],
    ["M9", 76.360, 77.151],
    ["M9", 76.360, 127.151],
    ["M9", 76.360, 177.151],
    ["M9", 124.960, 27.151],
    ["M9", 124.960, 77.151],
    ["M9", 124.960, 127.151],
    ["M9", 124.960, 177.151],
    ["M9", 178.960, 27.151],
    ["M9", 178.960, 77.151],
    ["M9", 178.960, 127.151],
    ["M9", 178.960, 177.151],
    ["M9", 227.560, 27.151],
    ["M9", 227.560, 77.151],
    ["M9", 227.560, 127.151],
    ["M9", 227.560, 177.151]
]
sources.VSS = [
    ["M9", 25.060, 27.151],
    ["M9", 25.060, 77.151],
    ["M9", 25.060, 127.151],
    ["M9", 25.060, 177.151],
    ["M9", 79.060, 27.151],
    ["M9", 79.060, 77.151],
    ["M9", 79.060, 127.151],
    ["M9", 79.060, 177.151],
    ["M9", 127.660, 27.151],
    ["M9", 127.660, 77.151],
    ["M9", 127.660, 127.151],
    ["M9", 127.660, 177.151],
    ["M9", 176.260, 27.151],
    ["M9", 176.260, 77.151],
    ["M9", 176.260, 127.151],
    ["M9", 176.260, 177.151],
    ["M9", 224.860, 27.151],
    ["M9", 224.860, 77.151],
    ["M9", 224.860, 127.151],
    ["M9", 224.860, 177.151]
]

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------

# The reset fault needs no rebuild: the reset check simulates the RTL
# itself, and its netlist parts read the unchanged build. The build holds
# more than 3 GB with release 1.1, so a fault's copy takes large built
# files only where needs names them: the own checks read the final layout
# and the synthesized netlist.

[[fault]]
patch   = "tests/cases/faults/ev_forward.patch"
fails   = "bench:run/test=reuse"

[[fault]]
patch   = "tests/cases/faults/ev_parity.patch"
fails   = "bench:run/test=reuse"

[[fault]]
patch   = "tests/cases/faults/load_in_candidate.patch"
fails   = "bench:run/test=loads"

[[fault]]
patch   = "tests/cases/faults/loop_multicycle.patch"
command = "make check-loop"
says    = "a path exception matches a loop path"
needs   = ["build/eco/drawknife.odb"]

[[fault]]
name    = "lockup_open"
build   = "make --no-print-directory --eval 'lockup_open: ; $(LAYOUT) tests/cases/faults/lockup_open.tcl' lockup_open"
command = "make check-scan"
says    = "chain 0: cycle"
needs   = ["build/eco/drawknife.odb"]

[[fault]]
patch   = "tests/cases/faults/valid_reset.patch"
command = "make check-reset"
says    = "samples of control outputs unknown"
needs   = ["build/eco/drawknife.odb", "build/synth/drawknife.v"]
