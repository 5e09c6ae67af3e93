# ==========================================================================
# cts.tcl
# Clock trees, memory clock gates on the register tree, timing repair
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um), where they will be routed,
# not at the platform's 51 ohm/um average.
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root        BUFx16f_ASAP7_75t_L
set clock_max_skew    30
set clock_max_slew    55

# Macro clock pins arrive this far ahead of the registers' mean at SS, as
# in release 1.0, which eases their 50 ps hold and their read paths. Each
# pin is driven by its memory's clock gate, sized for the 25 fF pin from
# the SS and TT views (lp/gate_size.tcl): ICGx5 gives 72 ps of delay and
# 60 ps of slew at SS, and 38 ps of slew at TT, under the 60 ps limit.
set macro_clock_lead  15
set memory_gate_cell  ICGx5_ASAP7_75t_R
set memory_gate_delay 72

set setup_margin      5
set hold_margin       5

# --------------------------------------------------------------------------
# Load
# --------------------------------------------------------------------------

read_db $in_dir/drawknife.odb
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl
unset_dont_use $clock_gate_cells
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Tree queries
# --------------------------------------------------------------------------

# Nets of the ungated tree, buffers only, from the clock port down.
proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc late_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Nearest tree net whose arrival lies in the window; where none does, the
# window widens until one does.
proc nearest_net {nets pin low high} {
    lassign [$pin getAvgXY] found pin_x pin_y
    for {set widen 0} {$widen <= 60} {incr widen 10} {
        set best NULL
        set best_distance 1e18
        foreach net $nets {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set arrival [late_arrival $driver]
            if {$arrival < $low - $widen || $arrival > $high + $widen} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne "NULL"} {
            return $best
        }
    }
    error "no tree net near $low to $high ps for [[$pin getInst] getName]"
}

# --------------------------------------------------------------------------
# Memory clock gates off the tree
# --------------------------------------------------------------------------

# Each macro's clock pin is driven by its own gate. The gate is sized for
# the pin and taken off the clock net until the register tree stands, so
# that it is hung from that tree as late as its delay allows.
set db    [ord::get_db]
set cell  [$db findMaster $memory_gate_cell]
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_pin [$inst findITerm clk]
    set gate_out  [driver_of [$macro_pin getNet]]
    set gate      [$gate_out getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]: clock pin driven by [[$gate getMaster] getName], not a clock gate"
    }
    $gate swapMaster $cell
    set clock_pin [$gate findITerm CLK]
    lappend gates [list $macro_pin $gate [[$clock_pin getNet] getName]]
    $clock_pin disconnect
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    {*}[clock_tree_options $clock_max_skew $clock_max_slew]

# --------------------------------------------------------------------------
# Memory clock gates onto the register tree
# --------------------------------------------------------------------------

estimate_parasitics -placement
set arrivals [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each gate stands at its macro's clock pin and is fed from the nearest
# tree net whose arrival leaves the gate's delay before the target. A
# second round moves each feed by the error that the first one left, where
# that gains.
set target [expr {$register_mean - $macro_clock_lead}]
foreach item $gates {
    lassign $item macro_pin gate root_name
    set nets [tree_nets [$block findNet $root_name]]
    set feed [nearest_net $nets $macro_pin [expr {$target - $memory_gate_delay - 10}] \
                                           [expr {$target - $memory_gate_delay + 10}]]
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
}
source $flow_dir/supplies.tcl
detailed_placement

estimate_parasitics -placement
foreach item $gates {
    lassign $item macro_pin gate root_name
    set error [expr {[late_arrival $macro_pin] - $target}]
    if {abs($error) < 5} continue
    set nets  [tree_nets [$block findNet $root_name]]
    set input [$gate findITerm CLK]
    set old   [$input getNet]
    set feed  [nearest_net $nets $macro_pin [expr {[late_arrival $input] - $error - 8}] \
                                            [expr {[late_arrival $input] - $error + 8}]]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    if {abs([late_arrival $macro_pin] - $target) > abs($error)} {
        $input disconnect
        $input connect $old
        estimate_parasitics -placement
    }
}

estimate_parasitics -placement
set hung [list [format "register mean arrival at SS %.1f ps, macro target %.1f ps" $register_mean $target]]
foreach item $gates {
    lassign $item macro_pin gate root_name
    lappend hung [format "%-44s %-24s %7.1f ps %7.1f ps" [[$macro_pin getInst] getName] \
        [[[$gate findITerm CLK] getNet] getName] [late_arrival [$gate findITerm CLK]] [late_arrival $macro_pin]]
}

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $flow_dir/modes.tcl

# --------------------------------------------------------------------------
# Repair: setup at SS, hold at FF, both modes
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_limits
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source $flow_dir/supplies.tcl
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/report_clocks.tcl
set file [open $out_dir/macro_clocks.rpt w]
puts $file [join $hung \n]
close $file
source $flow_dir/report_paths.tcl
source $flow_dir/report_scenes.tcl

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def
