# ==========================================================================
# modes.tcl
# Functional and shift constraints, each timed at SS and FF
# ==========================================================================

read_sdc -mode func  $func_sdc
read_sdc -mode shift $shift_sdc

set scene_names [lmap scene [sta::scenes] {$scene name}]
if {"shift_ss" ni $scene_names} {
    define_scene shift_ss -mode shift -liberty [concat $slow_libs $macro_libs]
    define_scene shift_ff -mode shift -liberty [concat $ff_libs $macro_libs]
}
set_mode func
