# ==========================================================================
# fast_synth.tcl
# gatesyn synthesis of the 1.6 GHz grade
# ==========================================================================
#
# gatesyn tools/fast_synth.tcl OUT_DIR SDC FILES..
#
# Release 1.0's script with one change: the build runs at high effort,
# which maps the logic against the 625 ps clock of the SDC given (the
# update loop and the bank read, specification 13.2).

rename synthesize synthesize_medium
proc synthesize {args} {
    synthesize_medium -effort high {*}$args
}
source [file join [file dirname [file normalize [info script]]] synth.tcl]
