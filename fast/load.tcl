# ==========================================================================
# load.tcl
# Technology, cells and macros of the grade's first two stages
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
source $::env(FLOW_HOOKS)
set_thread_count $threads
layout_effort $layout_effort
