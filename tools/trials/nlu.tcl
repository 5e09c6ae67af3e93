# ==========================================================================
# nlu.tcl
# Trial nlu of run 015: settings over fast/settings.tcl (FAST_TRIAL);
# each names every setting that the trials vary, at its value then
# ==========================================================================

set lane_region_members  none
set channel_density      ""
set channel_centre       0
set place_density        0.72
set register_vt          L
proc clock_tree_options {max_skew max_slew} {
    list -max_skew 30 -useful_skew 40 -latency_for_inputs auto -max_sink_slew $max_slew -clone_clock_gates
}
