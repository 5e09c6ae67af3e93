# ==========================================================================
# global_route.tcl
# First global route of the placed design, for congestion
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

read_db $in_dir/drawknife.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

global_route -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion.rpt \
    -guide_file $out_dir/drawknife.guide

estimate_parasitics -global_routing
source $flow_dir/report_paths.tcl
