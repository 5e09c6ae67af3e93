# ==========================================================================
# clock_gating_synth.tcl
# Trial: release 1.2's synthesis with enables turned into gates
# ==========================================================================
#
# Release 1.0's script with register enables turned into clock gates, to
# count which registers with a load enable synthesis would gate.

rename synthesize synthesize_plain
proc synthesize {args} {
    unset_dont_use ICGx1_ASAP7_75t_R
    set_clock_gating -cells ICGx1_ASAP7_75t_R
    synthesize_plain {*}$args
}
source [file join [file dirname [file dirname [file normalize [info script]]]] synth.tcl]
