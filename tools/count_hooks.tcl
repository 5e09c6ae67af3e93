# ==========================================================================
# count_hooks.tcl
# laypnr options that the count ECO reaches through hooks
# ==========================================================================

# laypnr's detailed router routes the listed nets first, and moves their
# wires last to make way for others.
proc route_guard_options {nets} {
    list -first_nets $nets
}
