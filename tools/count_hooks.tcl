# ==========================================================================
# count_hooks.tcl
# laypnr options that the count ECO reaches through hooks
# ==========================================================================

# laypnr's detailed router routes the listed nets first, and moves their
# wires last to make way for others.
proc route_guard_options {nets} {
    list -first_nets $nets
}

# laypnr's repair prices area against period over the whole block, and
# stops on the new logic's paths once a buffer costs more than it gains;
# a higher price of period lets it go on. It also goes by the worst end,
# which in the ECO is a held 1.0 path that it may not change, so it is
# told to close the other ends within reach.
proc set_repair_policy {} {
    set_opt_config -area_per_period 20 -close_reachable 1
}
