# ==========================================================================
# global_route_trial.tcl
# Run 015: the grade's global route and its repair on a clock-tree database
# ==========================================================================
#
# The first half of fast/route.tcl, ended after the repair on global routes:
# congestion, then setup and hold before and after the repair, the late
# ends of each and the three worst paths. TRIAL_PRE names a script sourced
# before the global route.
#
#   FLOW_HOOKS=tools/fast_hooks.tcl FLOW_IN=CTS_FOLDER TRIAL_OUT=FOLDER \
#       laypnr -exit -no_splash runs/global_route_trial.tcl

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

set out_dir $::env(TRIAL_OUT)
read_db $::env(FLOW_IN)/drawknife.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl
unset_dont_use $clock_gate_cells

if {[info exists ::env(TRIAL_PRE)]} {
    source $::env(TRIAL_PRE)
}
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
source $flow_dir/modes.tcl
estimate_parasitics -global_routing
puts [format "Trial: global route setup %.1f tns %.1f hold %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_late_ends $out_dir/late_ends_gr0.tsv

global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold  -hold_margin  2
detailed_placement
global_route -end_incremental -allow_congestion -guide_file $out_dir/drawknife.guide
source $flow_dir/supplies.tcl
estimate_parasitics -global_routing
puts [format "Trial: repaired setup %.1f tns %.1f hold %.1f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_late_ends $out_dir/late_ends_gr.tsv
source $flow_dir/report_scenes.tcl
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -scene ss
