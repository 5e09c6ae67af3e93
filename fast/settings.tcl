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

# Each lane's region is its half of its band, beside its overlay, and
# holds the lane's registers and logic less the crossbar. The regions steer
# global placement only (runs/015-grade-placement.rst).
set lane_region_shape   band
set lane_region_members lane_logic

# Repair may size the scan flops (SDFH, SDFL) for their loads; the other
# cells barred in release 1.0 stay barred.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]

set layout_effort high

# Skew bound of the clk tree, in ps.
set clock_skew_bound 15

# Run-time threads, where two layouts run side by side.
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# A trial's settings, kept out of the committed flow.
if {[info exists ::env(FAST_TRIAL)]} {
    source $::env(FAST_TRIAL)
}
