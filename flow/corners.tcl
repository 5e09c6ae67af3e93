# ==========================================================================
# corners.tcl
# Technology and both timing corners for the stages after placement
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

source $::env(FLOW_HOOKS)

set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Setup is judged at SS and hold at FF, each scene with its own libraries.
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat $ff_libs $macro_libs] {
    read_liberty -corner ff $lib
}

# The tree builder and the repairs may copy and size the RTL's clock gates
# once the cells are placed, so that each copy drives its registers from low
# in the tree. A gate at the top of a subtree of its own sees the clock far
# too early for its enable.
set clock_gate_cells {ICGx1_* ICGx2_* ICGx3_* ICGx4_* ICGx5_*}
