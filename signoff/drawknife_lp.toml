# ==========================================================================
# drawknife_lp.toml
# Sign-off of release 1.2, memory clock gates at 680 ps
# ==========================================================================

include = "signoff/drawknife_lp.limits.toml"
name    = "drawknife_lp"
design  = "lp/design.json"
patience = 3

# --------------------------------------------------------------------------
# Implementation views
# --------------------------------------------------------------------------

[files]
synth = "build/lp/synth/drawknife.v"
def   = "build/lp/eco/drawknife.def"
gds   = "build/lp/gds/drawknife.gds"

# --------------------------------------------------------------------------
# Release 1.1 outline and pins held
# --------------------------------------------------------------------------

# Release 1.2 replaces release 1.1 in the chip as it stands, so its pins,
# their order on each edge, the die and the core are those of release 1.1.
# Every cell is placed anew, so placement is not held.
[frozen]
start  = "build/count/eco/drawknife.def"
keep   = ["pins", "pin_order", "outline"]
reason = "drop-in replacement for release 1.1 with the same pins, pin order, die and core, while every cell is placed anew"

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
# above the block. Generated by flow/power_sources.tcl from the grade's final
# layout (make lp-power-sources writes lp/power_sources.toml). Release 1.2
# keeps the grade's grid and release 1.1's M9 straps, so the points equal
# release 1.1's.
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

# The faults of release 1.0 patch rtl/, so the patched sources of release
# 1.1, the grade's and release 1.2's are made again from the faulty copy.

[[fault]]
patch   = "tests/cases/faults/ev_forward.patch"
build   = "make lp-sources"
fails   = "bench:run/test=reuse"

[[fault]]
patch   = "tests/cases/faults/ev_parity.patch"
build   = "make lp-sources"
fails   = "bench:run/test=reuse"

[[fault]]
patch   = "tests/cases/faults/load_in_candidate.patch"
build   = "make lp-sources"
fails   = "bench:run/test=loads"

[[fault]]
patch   = "tests/cases/faults/count_stage_clock.patch"
build   = "make lp-sources"
fails   = "bench:run/test=core_reset"

[[fault]]
patch   = "tests/cases/faults/count_wraps.patch"
build   = "make lp-sources"
fails   = "bench:run/test=limits"

# The three faults of the own checks, on release 1.2's layout and patched
# sources. Release 1.2 is timed with release 1.0's constraints, which the
# loop fault patches as it is. The lockup fault cuts the latch in release
# 1.2's database.

[[fault]]
patch   = "tests/cases/faults/loop_multicycle.patch"
command = "make lp-check-loop"
says    = "a path exception matches a loop path"
needs   = ["build/lp/eco/drawknife.odb"]

[[fault]]
name    = "lockup_open"
build   = "make --no-print-directory --eval 'lockup_open: ; LOCKUP_DB=build/lp/eco/drawknife.odb $(LAYOUT) tests/cases/faults/lockup_open.tcl' lockup_open"
command = "make lp-check-scan"
says    = "chain 0: cycle"
needs   = ["build/lp/eco/drawknife.odb", "build/lp/place/scan_chains.rpt"]

[[fault]]
patch   = "tests/cases/faults/valid_reset.patch"
build   = "make lp-sources"
command = "make lp-check-reset"
says    = "samples of control outputs unknown"
needs   = ["build/lp/eco/drawknife.odb", "build/lp/synth/drawknife.v"]

# The known faults of the memory clock gates, planted in release 1.2's
# patched sources. An overlay gate without ev_live must fire the wrappers'
# assertion in the bench; a wrapper gate that drops writes must fail the
# random simulation of the wrappers.

[[fault]]
name    = "lp_overlay_gate"
build   = "make --no-print-directory lp-sources && patch -s -p1 -d build/lp/src < tests/cases/faults/lp_overlay_gate.patch"
fails   = "bench:run/test=reuse"

[[fault]]
name    = "lp_gate_drops_writes"
build   = "make --no-print-directory lp-sources && patch -s -p1 -d build/lp/src < tests/cases/faults/lp_gate_drops_writes.patch"
command = "make lp-wrapper-sim"
says    = "read data differs"
