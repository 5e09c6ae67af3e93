# ==========================================================================
# modes.tcl
# Functional and shift constraints, each timed at SS and FF
# ==========================================================================

# Once the tree stands, the port budgets take the register nearest the mean
# clock arrival as their reference, so this file is read again whenever the
# parasitics change much (tree, global route, extraction).
read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc

set scene_names [lmap scene [sta::scenes] {$scene name}]
if {"shift_ss" ni $scene_names} {
    define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
    define_scene shift_ff -mode shift -liberty [concat $ff_libs $macro_libs]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_mode func

# scan_en is held by case analysis in both modes, which hides its buffer
# tree from repair_design; sign-off still holds that tree to the slew
# limits, so the repair sees scan_en free in shift mode.
proc repair_limits {} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 1 [get_ports scan_en]
    set_mode func
}
