# ==========================================================================
# pre_wide.tcl
# Run 015: sourced by runs/global_route_trial.tcl before the global route
# ==========================================================================

set_opt_config -wide_late_nets 2
