# ==========================================================================
# settings.tcl
# Settings of the 1.6 GHz grade (release 2.0), over release 1.0's
# ==========================================================================
#
# Sourced after flow/settings.tcl by the grade's layout hook, so every value
# not named here is release 1.0's.

set fast_dir [file dirname [file normalize [info script]]]

# Constraints at 625 ps; shift keeps release 1.0's file (100 MHz).
set func_sdc $project_dir/constraints/fast_func.sdc

# Release 1.1's outline and pins (specification 13.3), not sized from the
# netlist: the die is 241.542 x 193.860 um with the core 2.16 um inside.
set die_width   241.542
set die_height  193.860
set pins_file   $fast_dir/pins.tcl

# Each lane's planned box is its half of its band, beside its overlay
# (specification 13.3). A region there that holds the lane's registers and
# logic less the crossbar (lane_region_members lane_logic) leaves the
# crossbar's read data to cross the middle band to the bands, which the
# global route cannot carry (runs/015-grade-placement.rst), so no region
# steers placement and the box is kept for the placed-design check.
set lane_region_shape   band
set lane_region_members none

# Highest fill of the channels between bank columns, in percent (empty
# leaves them to the placer), and whether the passage between the two
# pairs of columns is held to it too. At 25% the read data leave the bank
# pins without the detours that cost 100 to 200 ps on global routes; the
# passage held too cost 48 ps (runs/015-grade-placement.rst).
set channel_density 25
set channel_centre  0

# Whether the middle bank columns face the centre passage (fast/floorplan.tcl).
set bank_pins_centre 0

# Target density of global placement, below release 1.0's 0.72: the
# grade's repair and tree add more cells, and at 0.62 the global route's
# repair closed to within 13 ps where 0.72 left 45 ps (run 015).
set place_density 0.62

# Repair may size the scan flops (SDFH, SDFL) for their loads; the other
# cells barred in release 1.0 stay barred.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]

set layout_effort high

# Threshold voltage of the registers, clock gates and latches, as the
# cell-name suffix (L for LVT, SL for SLVT); empty keeps synthesis's. LVT
# registers lost 16 to 76 ps on global routes in four pairs of trials
# (run 015), so synthesis's stay.
set register_vt ""

# Skew bound of the clk tree, in ps.
set clock_skew_bound 15

# The grade's layout runs on six threads in every build, CI's too, so
# that its results repeat exactly; release 1.0's runs on eight beside it.
set threads 6

# A trial's settings (runs/015-trials, tools/trials), read over these.
if {[info exists ::env(FAST_TRIAL)]} {
    source $::env(FAST_TRIAL)
}
