# ==========================================================================
# fast_hooks.tcl
# Layout hooks of the 1.6 GHz grade
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] layout_hooks.tcl]

# The session's effort (normal, high or top); laypnr does not keep it in
# the database, so each stage sets it again.
proc layout_effort {level} {
    set_effort $level
}

# The tree's skew bound is the grade's own (fast/settings.tcl), tighter than
# release 1.0's, since neighbouring registers on the lanes' deepest paths
# met up to 37 ps of skew against them under 1.0's bound.
proc clock_tree_options {max_skew max_slew} {
    list -max_skew $::clock_skew_bound -max_sink_slew $max_slew -clone_clock_gates
}

# Repair on extracted wires after detailed routing: rounds of setup,
# hold and limit repair, each routed and extracted again, a round that
# loses taken back.
proc repair_on_extraction {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
}

# The ECO's repair of a narrow miss on extracted wires: as above, with the
# extra rounds and every gain taken, which at the end shorten late nets
# that go round and move the clocks of late registers. Each route writes
# its violations to drc_file, so the last one stands.
proc repair_narrow_miss {rules setup_margin hold_margin drc_file} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -more_rounds -all_gains \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file]
}

# Each late end with where its time goes: logic, wire or skew.
proc report_late_ends {file} {
    report_failing_paths -format tsv -bits -max_count 2000 -file $file
}

# The grade's settings over release 1.0's.
source [file join [file dirname [file dirname [file normalize [info script]]]] fast settings.tcl]
