# ==========================================================================
# eco.tcl
# The grade's ECO on its routed layout: port buffers, then timing
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# The sign-off's extraction reads up to a picosecond below the flow's on
# the grade, so the repair keeps 10 ps in hand.
set setup_margin    10
set hold_margin     2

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

set block [ord::get_db_block]
set file  [open $out_dir/eco.rpt w]

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Repair on the way here may rebuild the logic behind a port and join the
# port's net straight to a gate. Each such port gets its buffer back at its
# pin, the cells are legalized, and every net whose pins changed or moved
# is routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set shape {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend shape "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $shape]
    }
    return $pins
}

remove_fillers
set before [net_pins]
source $flow_dir/port_buffers.tcl
puts $file "port buffers added: $added"

if {$added} {
    global_route -start_incremental
    detailed_placement
    source $flow_dir/supplies.tcl
    set rerouted 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    global_route -end_incremental
    puts $file "nets routed again: $rerouted"
    detailed_route -output_drc $out_dir/drc.rpt \
        -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
        -verbose 1
}

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

# The route stage's violations stand until a route here writes its own.
if {!$added} {
    file copy -force $in_dir/drc.rpt $out_dir/drc.rpt
}
source $flow_dir/modes.tcl
repair_narrow_miss $rcx_rules $setup_margin $hold_margin $out_dir/drc.rpt
source $flow_dir/supplies.tcl

# A register that still ends a setup miss takes its LVT twin: on the grade
# the last miss ended on an RVT scan flop with 35 ps of setup time.
source [file join [file dirname [file normalize [info script]]] lvt_swap.tcl]
swap_late_registers $file
close $file

set antennas [check_antennas -report_file $out_dir/antennas.rpt]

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
