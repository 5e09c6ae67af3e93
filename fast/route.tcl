# ==========================================================================
# route.tcl
# The grade's routing, repair on extracted wires, fillers
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set setup_margin    5
set hold_margin     2

# Detailed routing starts only from a global route that misses setup by
# less than this. Release 1.0's routed setup came out 10 to 20 ps better
# than at global route, and the repair on extracted wires below gains more.
# The grade's best layout is routed for its views and hand-off even while
# it misses 625 ps (runs/015-grade-placement.rst: -122 to -200 ps on
# global routes after repair); a global route further off than this is not
# routed.
set setup_start     -150

set filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                     FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_layers    {M2 M7}
set rcx_rules       $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Load
# --------------------------------------------------------------------------

read_db $in_dir/drawknife.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl
unset_dont_use $clock_gate_cells

# --------------------------------------------------------------------------
# Global route and repair
# --------------------------------------------------------------------------

global_route -verbose -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
source $flow_dir/modes.tcl
estimate_parasitics -global_routing
source $flow_dir/report_scenes.tcl
file copy -force $out_dir/scenes.rpt $out_dir/scenes_global_route.rpt

global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -guide_file $out_dir/drawknife.guide
source $flow_dir/supplies.tcl

estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
puts [format "Global route: setup %.1f ps, hold %.1f ps" $setup_slack [worst_slack -min]]
report_late_ends $out_dir/late_ends_global_route.tsv
if {$setup_slack < $setup_start} {
    error [format "setup misses by %.1f ps on global routes; detailed routing not started" $setup_slack]
}

# --------------------------------------------------------------------------
# Detailed route, then repair on extracted wires
# --------------------------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    -verbose 1
write_db $out_dir/1_routed.odb

source $flow_dir/modes.tcl
repair_on_extraction $rcx_rules $setup_margin $hold_margin
source $flow_dir/supplies.tcl

set antennas [check_antennas -report_file $out_dir/antennas.rpt]

# --------------------------------------------------------------------------
# Fillers
# --------------------------------------------------------------------------

filler_placement $filler_cells
source $flow_dir/supplies.tcl
check_placement -verbose

# --------------------------------------------------------------------------
# Save, then extract
# --------------------------------------------------------------------------

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/drawknife.spef
read_spef  $out_dir/drawknife.spef
source $flow_dir/modes.tcl
read_spef  $out_dir/drawknife.spef

source $flow_dir/report_routing.tcl
source $flow_dir/report_scenes.tcl
source $flow_dir/report_clocks.tcl
source $flow_dir/report_paths.tcl
report_late_ends $out_dir/late_ends.tsv
