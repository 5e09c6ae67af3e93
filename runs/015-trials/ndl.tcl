# ==========================================================================
# ndl.tcl
# Trial ndl of run 015: settings over fast/settings.tcl (FAST_TRIAL);
# each names every setting that the trials vary, at its value then
# ==========================================================================

set lane_region_members  none
set channel_density      ""
set channel_centre       0
set place_density        0.62
set register_vt          L
