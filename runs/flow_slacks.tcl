# ==========================================================================
# flow_slacks.tcl
# Every endpoint's slack as the flow's ECO stage times it
# ==========================================================================
#
# FLOW_HOOKS=tools/layout_hooks.tcl SLACKS_DB=DB SLACKS_SPEF=SPEF SLACKS_OUT=DIR \
#     <layout tool> runs/flow_slacks.tcl
#
# The session is the ECO stage's own (flow/eco.tcl) up to its first timing,
# with a given SPEF in place of its extraction.

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# Two threads, so that several sessions can run side by side.
set_thread_count 2

set out_dir $::env(SLACKS_OUT)
set spef    $::env(SLACKS_SPEF)
file mkdir $out_dir

read_db $::env(SLACKS_DB)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl
read_spef $spef
source $flow_dir/modes.tcl
read_spef $spef

# --------------------------------------------------------------------------
# Worst slack of each scene
# --------------------------------------------------------------------------

set file [open $out_dir/scenes.txt w]
foreach scene {ss ff shift_ss shift_ff} {
    puts $file [format "%-10s setup %8.2f hold %8.2f" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $file

# --------------------------------------------------------------------------
# Endpoints and worst paths, func at SS and FF
# --------------------------------------------------------------------------

# One line an endpoint: slack, endpoint, start point (ps, tab-separated).
# The 400 worst paths are written in full for the comparison of path parts.
set_mode func
foreach scene {ss ff} {
    foreach {side check} {max setup min hold} {
        set file [open $out_dir/${scene}_${check}_slacks.txt w]
        foreach end [find_timing_paths -path_delay $side -scenes $scene \
                         -group_path_count 10000000 -endpoint_path_count 1] {
            puts $file [format "%.3f\t%s\t%s" [expr {[$end slack] * 1e12}] \
                [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
        }
        close $file
        report_checks -path_delay $side -scenes $scene -group_path_count 400 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {input_pins slew cap} -digits 2 -no_line_splits \
            > $out_dir/${scene}_${check}_paths.rpt
    }
}
puts "flow_slacks: done"
