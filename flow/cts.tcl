# ==========================================================================
# cts.tcl
# Clock trees, macro clock pins on the register tree, timing repair
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]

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

# Macro clock pins are hung on the register tree this far ahead of the
# registers' mean arrival at SS, which eases their 50 ps hold and their
# read paths.
set macro_clock_lead  15
set macro_clock_cell  BUFx12f_ASAP7_75t_L
set macro_stage_delay 50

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
# Macro clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their pins leave the clock net until the
# register tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    {*}[clock_tree_options $clock_max_skew $clock_max_slew]

# --------------------------------------------------------------------------
# Macro clock pins onto the register tree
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

estimate_parasitics -placement
set arrivals [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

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

# Each macro gets a leaf buffer of its own, fed from the nearest tree net
# whose arrival leaves one stage before the target, so the 25 fF pin slows
# no register leaf. A second round moves each feed by the error that the
# first one left, where that gains.
set db     [ord::get_db]
set cell   [$db findMaster $macro_clock_cell]
set target [expr {$register_mean - $macro_clock_lead}]
set leaves {}
set index  0
foreach item $macro_pins {
    lassign $item pin root_name
    set nets [tree_nets [$block findNet $root_name]]
    set feed [nearest_net $nets $pin [expr {$target - $macro_stage_delay - 10}] \
                                     [expr {$target - $macro_stage_delay + 10}]]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf [odb::dbInst_create $block $cell "macro_clock_leaf_$index"]
    set net  [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    $leaf setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $feed
    [$leaf findITerm Y] connect $net
    $pin connect $net
    lappend leaves [list $pin $leaf $nets]
    incr index
}
source $flow_dir/supplies.tcl
detailed_placement

estimate_parasitics -placement
foreach item $leaves {
    lassign $item pin leaf nets
    set error [expr {[late_arrival $pin] - $target}]
    if {abs($error) < 5} continue
    set input [$leaf findITerm A]
    set old   [$input getNet]
    set feed  [nearest_net $nets $pin [expr {[late_arrival $input] - $error - 8}] \
                                      [expr {[late_arrival $input] - $error + 8}]]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    if {abs([late_arrival $pin] - $target) > abs($error)} {
        $input disconnect
        $input connect $old
        estimate_parasitics -placement
    }
}

estimate_parasitics -placement
set hung [list [format "register mean arrival at SS %.1f ps, macro target %.1f ps" $register_mean $target]]
foreach item $leaves {
    lassign $item pin leaf nets
    lappend hung [format "%-44s %-24s %7.1f ps" [[$pin getInst] getName] \
        [[[$leaf findITerm A] getNet] getName] [late_arrival $pin]]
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
