# ==========================================================================
# eco.tcl
# Timing ECO on the routed layout, or a copy when nothing fails
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# The ECO runs where setup is short of its target, hold misses or a limit
# is broken. Setup aims past zero because sign-off extracts afresh.
set setup_target    10
set hold_target     3
set filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                     FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_layers    {M2 M7}
set rcx_rules       $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# Load and extract
# --------------------------------------------------------------------------

read_db $in_dir/drawknife.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl
unset_dont_use $clock_gate_cells

# The timer sees the extracted wires only once their SPEF is read.
set block [ord::get_db_block]
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/routed.spef
read_spef  $out_dir/routed.spef
source $flow_dir/modes.tcl
read_spef  $out_dir/routed.spef

# --------------------------------------------------------------------------
# What fails
# --------------------------------------------------------------------------

set setup_slack 1e9
set hold_slack  1e9
set limits      0
foreach scene {ss ff shift_ss shift_ff} {
    set setup_slack [expr {min($setup_slack, [worst_slack -max -scene $scene])}]
    set hold_slack  [expr {min($hold_slack,  [worst_slack -min -scene $scene])}]
    incr limits [sta::max_slew_violation_count]
    incr limits [sta::max_capacitance_violation_count]
    incr limits [sta::max_fanout_violation_count]
}
set file [open $out_dir/eco.rpt w]
puts $file [format "before: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limits]

# --------------------------------------------------------------------------
# ECO round
# --------------------------------------------------------------------------

# Pins and places of each net's cells, so that every net whose cells were
# resized, moved or added loses its wires and is routed again.
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

if {$setup_slack < $setup_target || $hold_slack < 0 || $limits > 0} {
    remove_fillers
    set before [net_shapes]

    global_route -start_incremental
    repair_limits
    repair_timing -setup -setup_margin $setup_target
    repair_timing -hold  -hold_margin  $hold_target
    detailed_placement
    source $flow_dir/supplies.tcl

    set touched 0
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    global_route -end_incremental
    puts $file "nets routed again: $touched"

    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
        -verbose 1
    set antennas [check_antennas -report_file $out_dir/antennas.rpt]

    filler_placement $filler_cells
    source $flow_dir/supplies.tcl
    check_placement -verbose
} else {
    puts $file "nothing to repair: the routed layout is copied"
    file copy -force $in_dir/drc.rpt $out_dir/drc.rpt
    set antennas [check_antennas -report_file $out_dir/antennas.rpt]
}
close $file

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
