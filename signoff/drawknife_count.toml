# ==========================================================================
# drawknife_count.toml
# Sign-off of release 1.1, the candidate-count ECO
# ==========================================================================

include = "signoff/drawknife.limits.toml"
name    = "drawknife_count"
design  = "eco/count/design.json"
patience = 3

# --------------------------------------------------------------------------
# Implementation views
# --------------------------------------------------------------------------

[files]
synth = "build/count/synth/drawknife.v"
def   = "build/count/eco/drawknife.def"
gds   = "build/count/gds/drawknife.gds"

# --------------------------------------------------------------------------
# Release 1.0 layout held
# --------------------------------------------------------------------------

# The ECO starts from release 1.0's routed database. The two removed APB
# cells computed the 1.0 ID bits of prdata[1:0], and the sixteen removed AND
# gates held res_data[61:46] at 0; the new logic drives those registers.
[frozen]
start  = "build/eco/drawknife.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = [
    "_072656_",
    "_083521_",
    "_108033_",
    "_108034_",
    "_108035_",
    "_108036_",
    "_108037_",
    "_108038_",
    "_108039_",
    "_108040_",
    "_108041_",
    "_108042_",
    "_108043_",
    "_108044_",
    "_108045_",
    "_108046_",
    "_108047_",
    "_108048_"
]
reason = "next-state logic of prdata[1:0] and res_data[61:46] that the 1.1 logic replaces, removed once it had no load"

# The ECO's own bounds. Synthesis of the patched RTL gives 938 cells more
# than release 1.0 (256 registers and 682 gates); repair, isolation, clock
# and scan-link buffers may add half as many again, so at most 1,400 cells
# are added. Each added cell drives a net of its own and about 450 nets of
# 1.0 gain a load or a clock or scan link; the router may reroute as many
# neighbours again, so at most 3,500 nets are rerouted. No 1.0 cell moves,
# and only the 18 cells listed above are removed.
[[goal]]
figure = "cells_added"
max    = 1400

[[goal]]
figure = "cells_removed"
max    = 18

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3500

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

# The faults of release 1.0 patch rtl/, so the patched sources are made
# again from the faulty copy. The count faults patch those sources directly.

[[fault]]
patch   = "tests/cases/faults/ev_forward.patch"
build   = "make count-sources"
fails   = "bench:run/test=reuse"

[[fault]]
patch   = "tests/cases/faults/ev_parity.patch"
build   = "make count-sources"
fails   = "bench:run/test=reuse"

[[fault]]
patch   = "tests/cases/faults/load_in_candidate.patch"
build   = "make count-sources"
fails   = "bench:run/test=loads"

[[fault]]
patch   = "tests/cases/faults/count_stage_clock.patch"
fails   = "bench:run/test=core_reset"

[[fault]]
patch   = "tests/cases/faults/count_wraps.patch"
fails   = "bench:run/test=limits"

# The three faults of 1.0's own checks, on the ECO layout and the patched
# sources. The lockup fault cuts the latch in the ECO database. A fault's
# copy of the build takes large built files only where needs names them.

[[fault]]
patch   = "tests/cases/faults/loop_multicycle.patch"
command = "make count-check-loop"
says    = "a path exception matches a loop path"
needs   = ["build/count/eco/drawknife.odb"]

[[fault]]
name    = "lockup_open"
build   = "make --no-print-directory --eval 'lockup_open: ; LOCKUP_DB=build/count/eco/drawknife.odb $(LAYOUT) tests/cases/faults/lockup_open.tcl' lockup_open"
command = "make count-check-scan"
says    = "chain 0: cycle"
needs   = ["build/count/eco/drawknife.odb"]

[[fault]]
patch   = "tests/cases/faults/valid_reset.patch"
build   = "make count-sources"
command = "make count-check-reset"
says    = "samples of control outputs unknown"
needs   = ["build/count/eco/drawknife.odb", "build/count/synth/drawknife.v"]
