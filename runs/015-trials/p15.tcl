# ==========================================================================
# p15.tcl
# Trial p15 of run 015: settings over fast/settings.tcl (FAST_TRIAL);
# each names every setting that the trials vary, at its value then
# ==========================================================================

set lane_region_members  none
set channel_density      ""
set channel_centre       0
set place_density        0.62
set register_vt          ""
set bank_pins_centre     1
set channel_width        15
set west_share           0.20
set centre_share         0.60
