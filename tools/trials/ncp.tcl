# ==========================================================================
# ncp.tcl
# Trial ncp of run 015: settings over fast/settings.tcl (FAST_TRIAL);
# each names every setting that the trials vary, at its value then
# ==========================================================================

set lane_region_members  none
set channel_density      40
set channel_centre       0
set place_density        0.72
set register_vt          ""
proc clock_tree_options {max_skew max_slew} {
    list -max_skew $::clock_skew_bound -latency_for_inputs 20 -max_sink_slew $max_slew -clone_clock_gates
}
