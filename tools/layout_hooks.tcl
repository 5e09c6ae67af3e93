# ==========================================================================
# layout_hooks.tcl
# laypnr options that the layout scripts reach through hooks
# ==========================================================================

# laypnr's tree builder takes the skew and sink slew bounds itself, and
# copies the clock gates that it is free to size.
proc clock_tree_options {max_skew max_slew} {
    list -max_skew $max_skew -max_sink_slew $max_slew -clone_clock_gates
}
