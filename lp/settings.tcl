# ==========================================================================
# settings.tcl
# Settings of the low-power release 1.2, over the grade's
# ==========================================================================
#
# Sourced after fast/settings.tcl by release 1.2's layout hook, so every
# value not named here is the grade's, and through it release 1.0's.

set lp_dir [file dirname [file normalize [info script]]]

# Release 1.0's constraints at 680 ps.
set func_sdc $project_dir/constraints/func.sdc

# The grade's layout effort spends the 55 ps that 680 ps gives on speed;
# release 1.2 spends it on power, so repair stops at the margin.
set layout_effort normal

set threads 6

if {[info exists ::env(LP_TRIAL)]} {
    source $::env(LP_TRIAL)
}
