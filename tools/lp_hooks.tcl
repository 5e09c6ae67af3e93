# ==========================================================================
# lp_hooks.tcl
# Layout hooks of the low-power release 1.2
# ==========================================================================

# The grade's hooks and settings, then release 1.2's settings over them.
source [file join [file dirname [file normalize [info script]]] fast_hooks.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] lp settings.tcl]
