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

# Each late end with where its time goes: logic, wire or skew.
proc report_late_ends {file} {
    report_failing_paths -format tsv -bits -max_count 2000 -file $file
}

# The grade's settings over release 1.0's.
source [file join [file dirname [file dirname [file normalize [info script]]]] fast settings.tcl]
