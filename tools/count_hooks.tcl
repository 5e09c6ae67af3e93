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
# a higher price of period lets it go on.
proc set_repair_price {} {
    set_opt_config -area_per_period 20
}
