# ==========================================================================
# check_floorplan.tcl
# Holds the grade's placed layout to its floorplan targets
# ==========================================================================

set fast_dir [file dirname [file normalize [info script]]]
source [file join $fast_dir .. flow settings.tcl]
source $fast_dir/settings.tcl

set misses 0
proc miss {text} {
    global misses
    incr misses
    puts "MISS: $text"
}

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : ""}]
if {![file readable $layout]} {
    puts "MISS: give a readable CHECK_LAYOUT (a placed or later DEF or odb)"
    exit 1
}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { global dbu; expr {$value / double($dbu)} }

# CHECK_PART picks the part: layout (utilization, macros, pins, layers and
# scan chains), lanes (each lane's spread against its box) or all.
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "all"}]
if {$part ni {all layout lanes}} {
    puts "MISS: CHECK_PART is $part, not all, layout or lanes"
    exit 1
}

if {$part ne "lanes"} {
    # --------------------------------------------------------------------------
    # Utilization
    # --------------------------------------------------------------------------

    # The grade keeps release 1.1's core, so its utilization, with macros and
    # without taps or fillers, follows from sizing and repair. It is held at or
    # under 72%: release 1.0 routed clean at 69.4% after fill, and the grade
    # reads 68.6% placed.
    set grade_utilization 72.0

    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "utilization %.2f%% of the %.3f x %.3f um core, held at or under %.1f%%" \
        $utilization [um [$core dx]] [um [$core dy]] $grade_utilization]
    if {$utilization > $grade_utilization} {
        miss [format "utilization %.2f%% is over %.1f%%" $utilization $grade_utilization]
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
    # Scan chains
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

if {$part ne "layout"} {
    # --------------------------------------------------------------------------
    # Lane spread
    # --------------------------------------------------------------------------

    # Each lane's flops, by instance name, against its region laneN, or,
    # where no region steered placement, against the box that the
    # floorplan planned for it (fast/regions.tcl).
    set lanes            4
    set region_share     99.0
    set region_overhang  2.0

    array set registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {[regexp {^g_lane\[(\d+)\]\.} [string map {\\ ""} [$inst getName]] -> lane]} {
            lappend registers($lane) $inst
        }
    }

    puts ""
    puts [format "%-5s %9s  %-36s  %-36s %7s  %s" lane registers "register box (um)" "region box (um)" inside "overhang W S E N (um)"]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {![info exists registers($lane)]} {
            miss "lane $lane has no registers named g_lane\[$lane\].*"
            continue
        }
        set x1 [$die xMax]
        set y1 [$die yMax]
        set x2 [$die xMin]
        set y2 [$die yMin]
        foreach inst $registers($lane) {
            set box [$inst getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        set spread [format "(%.3f %.3f) (%.3f %.3f)" [um $x1] [um $y1] [um $x2] [um $y2]]
        set count [llength $registers($lane)]

        # The boxes of the lane's region and of its X stage's, from the
        # database's regions or, once the flow has removed them after global
        # placement, from the block's properties region_laneN and region_xN
        # (the corners of each box in database units).
        set boxes {}
        foreach name [list lane$lane x$lane] {
            set region [$block findRegion $name]
            if {$region ne "NULL"} {
                foreach boundary [$region getBoundaries] {
                    lappend boxes [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
                }
                continue
            }
            set property [odb::dbStringProperty_find $block region_$name]
            if {$property ne "NULL" && $property ne ""} {
                foreach {bx1 by1 bx2 by2} [$property getValue] {
                    lappend boxes [list $bx1 $by1 $bx2 $by2]
                }
            }
        }
        if {![llength $boxes]} {
            puts [format "%-5d %9d  %-36s  %-36s %7s  %s" $lane $count $spread "none" "-" "-"]
            miss "lane $lane: the database has no region lane$lane"
            continue
        }

        # A register lies inside when its whole box lies in one of the region's
        # boxes widened by the overhang allowed, since the legalizer moves cells
        # at a region's edge across it by a site or two.
        set inside 0
        set allowance [expr {round($region_overhang * $dbu)}]
        foreach inst $registers($lane) {
            set box [$inst getBBox]
            foreach boundary $boxes {
                lassign $boundary bx1 by1 bx2 by2
                set bx1 [expr {$bx1 - $allowance}]
                set by1 [expr {$by1 - $allowance}]
                set bx2 [expr {$bx2 + $allowance}]
                set by2 [expr {$by2 + $allowance}]
                if {[$box xMin] >= $bx1 && [$box yMin] >= $by1 && [$box xMax] <= $bx2 && [$box yMax] <= $by2} {
                    incr inside
                    break
                }
            }
        }
        set r1 [tcl::mathfunc::min {*}[lmap boundary $boxes { lindex $boundary 0 }]]
        set s1 [tcl::mathfunc::min {*}[lmap boundary $boxes { lindex $boundary 1 }]]
        set r2 [tcl::mathfunc::max {*}[lmap boundary $boxes { lindex $boundary 2 }]]
        set s2 [tcl::mathfunc::max {*}[lmap boundary $boxes { lindex $boundary 3 }]]
        set share [expr {100.0 * $inside / $count}]
        set overhang [list [um [expr {$r1 - $x1}]] [um [expr {$s1 - $y1}]] [um [expr {$x2 - $r2}]] [um [expr {$y2 - $s2}]]]
        puts [format "%-5d %9d  %-36s  %-36s %6.2f%%  %s" $lane $count $spread \
            [format "(%.3f %.3f) (%.3f %.3f)" [um $r1] [um $s1] [um $r2] [um $s2]] $share \
            [join [lmap side $overhang { format %.3f $side }] " "]]

        if {$share < $region_share} {
            miss [format "lane %d: %.2f%% of its %d registers lie in region lane%d, under %.0f%%" \
                $lane $share $count $lane $region_share]
        }
        foreach side {west south east north} amount $overhang {
            if {$amount > $region_overhang} {
                miss [format "lane %d: its registers reach %.3f um past the %s side of region lane%d" \
                    $lane $amount $side $lane]
            }
        }
    }
    puts ""

    # --------------------------------------------------------------------------
    # Region fill
    # --------------------------------------------------------------------------

    # Each region's boxes, as the floorplan made them, and the area of the
    # standard cells whose centres stand in them now, whatever their group.
    set fills {}
    foreach property [odb::dbProperty_getProperties $block] {
        if {![regexp {^region_(.+)$} [$property getName] -> name]} continue
        set corners [$property getValue]
        if {[llength $corners] == 0 || [llength $corners] % 4} {
            miss "region $name: its boxes cannot be read from \"$corners\""
            continue
        }
        lappend fills $name $corners
    }
    if {![llength $fills]} {
        miss "the database has no region boxes"
    }
    puts [format "%-8s %10s %10s %7s" region "box um2" "cells um2" fill]
    foreach {name corners} $fills {
        set box_area 0.0
        foreach {x1 y1 x2 y2} $corners {
            set box_area [expr {$box_area + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
        }
        set filled 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach {x1 y1 x2 y2} $corners {
                if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
                    set filled [expr {$filled + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
                    break
                }
            }
        }
        puts [format "%-8s %10.1f %10.1f %6.1f%%" $name $box_area $filled [expr {100 * $filled / $box_area}]]
    }
    puts ""

}

if {$misses} {
    puts "check_floorplan: $misses misses in $layout ($part)"
    exit 1
}
puts "check_floorplan: $layout meets the grade's placed targets ($part)"
exit 0
