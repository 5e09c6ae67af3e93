# ==========================================================================
# bcd25g.tcl
# Trial bcd25g of run 015: settings over fast/settings.tcl (FAST_TRIAL);
# each names every setting that the trials vary, at its value then
# ==========================================================================

set lane_region_members  lane_logic
set channel_density      25
set channel_centre       1
set place_density        0.62
set register_vt          ""
