# ==========================================================================
# check_floorplan.tcl
# Holds a floorplan or placed DEF to the floorplan and scan targets
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
set def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {$stage ni {floorplan place} || ![file readable $def]} {
    puts "MISS: give CHECK_STAGE (floorplan or place) and a readable CHECK_DEF"
    exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# --------------------------------------------------------------------------
# Outline (floorplan only)
# --------------------------------------------------------------------------

if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_w [um [$core dx]]
    set core_h [um [$core dy]]
    set utilization [expr {100 * $area / ($core_w * $core_h)}]
    set aspect      [expr {$core_w / $core_h}]
    puts [format "core %.3f x %.3f um, utilization %.2f%%, aspect ratio %.4f" $core_w $core_h $utilization $aspect]
    if {abs($utilization - 100 * $core_utilization) > 1.0} {
        miss [format "utilization %.2f%% is not within 1 of %.0f%%" $utilization [expr {100 * $core_utilization}]]
    }
    if {abs($aspect - $aspect_ratio) > 0.01} {
        miss [format "aspect ratio %.4f is not %.2f" $aspect $aspect_ratio]
    }
}

# --------------------------------------------------------------------------
# Macros: orientation, halo, keep-out
# --------------------------------------------------------------------------

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        miss "$name is placed [$inst getOrient], not N, FN, S or FS"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        miss "$name is not fixed"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo - 1e-3 || [um [$halo yMin]] < $macro_halo - 1e-3
            || [um [$halo xMax]] < $macro_halo - 1e-3 || [um [$halo yMax]] < $macro_halo - 1e-3} {
        miss "$name has no halo of $macro_halo um"
    }
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set keep_out [$blockage getBBox]
        if {[$keep_out xMin] <= max([$box xMin] - round($macro_halo * $dbu), [$core xMin])
                && [$keep_out yMin] <= max([$box yMin] - round($macro_halo * $dbu), [$core yMin])
                && [$keep_out xMax] >= min([$box xMax] + round($macro_halo * $dbu), [$core xMax])
                && [$keep_out yMax] >= min([$box yMax] + round($macro_halo * $dbu), [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "$name has no placement keep-out over its halo"
    }
}
if {$macros != 16} {
    miss "$macros macros, not 16"
}

# --------------------------------------------------------------------------
# Pins by edge
# --------------------------------------------------------------------------

foreach {edge patterns} [list left $west_pins bottom $south_pins top $north_pins] {
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr found
            set pin [$bterm getBBox]
            set on_edge [switch $edge {
                left   {expr {[$pin xMin] == [$die xMin]}}
                bottom {expr {[$pin yMin] == [$die yMin]}}
                top    {expr {[$pin yMax] == [$die yMax]}}
            }]
            if {!$on_edge} {
                miss "pin [$bterm getName] is not on the $edge edge"
            }
        }
        if {!$found} {
            miss "no pin matches $pattern"
        }
    }
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    foreach layer [list $low $high] {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > $top_layer} {
            miss "signal layer range $range leaves M1 to M7"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                miss "pin [$bterm getName] lies above M7"
            }
        }
    }
}

# --------------------------------------------------------------------------
# Scan chains (placed only)
# --------------------------------------------------------------------------

# Follows a chain from its scan_in port through lockup latches, counting
# the scan flops, to the port it ends on. Repair buffers and inverter pairs
# can stand anywhere on the way, also on trees shared with functional loads.
proc next_in_chain {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 10000} {incr index} {
        set net [lindex $nets $index]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                return [list flop [[$inst findITerm QN] getNet]]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                return [list latch [[$inst findITerm Q] getNet]]
            } elseif {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return {end NULL}
}

proc trace_chain {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set flops 0
    while {$net ne "NULL" && $flops < 100000} {
        lassign [next_in_chain $net] kind next
        switch $kind {
            port    { return [list $flops $next] }
            flop    { incr flops }
            end     { return [list $flops NULL] }
        }
        set net $next
    }
    return [list $flops NULL]
}

if {$stage eq "place"} {
    set lengths {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        lassign [trace_chain "scan_in\[$k\]"] flops end
        puts "chain $k: $flops flops, ends on $end"
        if {$end ne "scan_out\[$k\]"} {
            miss "chain $k from scan_in\[$k\] ends on $end, not scan_out\[$k\]"
        }
        lappend lengths $flops
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        miss "chain lengths run from $shortest to $longest"
    }
    if {[tcl::mathop::+ {*}$lengths] != $flops} {
        miss "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
    }
}

if {$misses} {
    puts "check_floorplan: $misses misses in $def"
    exit 1
}
puts "check_floorplan: $def meets the $stage targets"
exit 0
