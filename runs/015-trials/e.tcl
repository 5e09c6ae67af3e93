# ==========================================================================
# e.tcl
# Trial E of run 015: settings over fast/settings.tcl (FAST_TRIAL);
# each names every setting that the trials vary, at its value then
# ==========================================================================

set lane_region_members  lane_logic
set channel_density      ""
set channel_centre       0
set place_density        0.72
set register_vt          ""
