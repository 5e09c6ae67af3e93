# ==========================================================================
# track_budget.tcl
# Routing demand against free tracks across the bank field
# ==========================================================================

set fast_dir [file dirname [file normalize [info script]]]
source [file join $fast_dir .. flow settings.tcl]
source $fast_dir/settings.tcl

proc fail {text} { puts "ERROR: $text"; exit 1 }

set db_file [expr {[info exists ::env(TRACK_DB)] ? $::env(TRACK_DB) : ""}]
if {![file readable $db_file] || ![info exists ::env(TRACK_REPORT)]} {
    fail "give a readable TRACK_DB (not '$db_file') and a TRACK_REPORT"
}
file delete $::env(TRACK_REPORT)
read_db $db_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc plain {name} { string map {\\ {}} $name }
proc box_xy {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------------
# Band, passages and cuts
# --------------------------------------------------------------------------

set columns {}
set band_y  {}
set hevc_x  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {^g_av1_bank\[(\d+)\]} [plain [$inst getName]] -> index]} {
        dict lappend columns "[$box xMin] [$box xMax]" $index
        lappend band_y [$box yMin] [$box yMax]
        set av1_bank($index) $inst
    } elseif {[string match g_hevc_bank* [plain [$inst getName]]]} {
        lappend hevc_x [$box xMin]
    }
}
if {[dict size $columns] != 4 || ![llength $hevc_x]} {
    fail "[dict size $columns] columns of AV1 banks, not 4, or no HEVC banks in $db_file"
}
set band_y1  [tcl::mathfunc::min {*}$band_y]
set band_y2  [tcl::mathfunc::max {*}$band_y]
set band_mid [expr {($band_y1 + $band_y2) / 2}]
set hevc_x1  [tcl::mathfunc::min {*}$hevc_x]

# Passages west to east as {name x1 x2 gap}. A gap lies between two bank
# columns and has a middle cut. Cuts are {name vertical position low high}.
set core     [$block getCoreArea]
set spans    [lsort -integer -index 0 [dict keys $columns]]
set passages [list [list "west logic" [$core xMin] [lindex $spans 0 0] 0]]
set cuts     {}
foreach span $spans gap {{} {west channel} {centre passage} {east channel}} {
    if {$gap ne ""} {
        lappend passages [list $gap [lindex $passages end 2] [lindex $span 0] 1]
    }
    set name "banks [join [lsort -integer [dict get $columns $span]] /]"
    lappend passages [list $name {*}$span 0]
    set x [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    lappend column_cuts [llength $cuts] $x
    lappend cuts [list $name 1 $x $band_y1 $band_y2]
}
lappend passages [list "east logic" [lindex $spans end 1] $hevc_x1 0]
lappend passages [list "HEVC banks" $hevc_x1 [$core xMax] 0]

set index 0
foreach passage $passages {
    lassign $passage name x1 x2 gap
    foreach {edge y} [list south $band_y1 north $band_y2 middle $band_mid] {
        if {$edge eq "middle" && !$gap} continue
        set cut_at($index,$edge) [llength $cuts]
        lappend cuts [list "$name $edge" 0 $y $x1 $x2]
    }
    incr index
}

set passage_x1 [lmap passage $passages {lindex $passage 1}]
proc passage_at {x} { expr {max(0, [lsearch -sorted -integer -bisect $::passage_x1 $x])} }

# --------------------------------------------------------------------------
# Pin positions
# --------------------------------------------------------------------------

# A cell that is not placed stands at the centre of its region's box.
set unplaced  0
set at_region 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    set region [$inst getRegion]
    if {$region eq "NULL" && [$inst getGroup] ne "NULL"} {
        set region [[$inst getGroup] getRegion]
    }
    if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
        incr unplaced
        continue
    }
    set centre($inst) [box_xy [lindex [$region getBoundaries] 0]]
    incr at_region
}
if {$unplaced} {
    fail "cells not placed and in no region: $unplaced"
}

# A macro pin on the macro's west or east edge lies inside the macro by
# half its width. It is moved just outside, so that its wire leaves through
# the passage that the pin faces and not over the macro.
proc iterm_xy {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
        return $::centre($inst)
    }
    set pin [$iterm getBBox]
    lassign [box_xy $pin] x y
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$pin xMin] <= [$box xMin]} { set x [expr {[$box xMin] - 1}] }
        if {[$pin xMax] >= [$box xMax]} { set x [expr {[$box xMax] + 1}] }
    }
    list $x $y
}

# --------------------------------------------------------------------------
# Demand
# --------------------------------------------------------------------------

proc columns_between {x1 x2} {
    set found {}
    foreach {cut x} $::column_cuts {
        if {$x > min($x1, $x2) && $x < max($x1, $x2)} { lappend found $cut }
    }
    return $found
}

# With leg_in_band set, a connection with one end in the band runs its
# horizontal leg first, at that end's y, and its vertical leg at the far x.
proc crossed {xd yd xs ys leg_in_band} {
    global band_y1 band_y2 band_mid cut_at
    set inside_d [expr {$yd >= $band_y1 && $yd <= $band_y2}]
    set inside_s [expr {$ys >= $band_y1 && $ys <= $band_y2}]
    set found {}
    if {$inside_d && $inside_s} {
        set found [columns_between $xd $xs]
    } elseif {$inside_d || $inside_s} {
        lassign [expr {$inside_d ? [list $xd $yd $xs $ys] : [list $xs $ys $xd $yd]}] x y x_far y_far
        if {$leg_in_band} {
            set found [columns_between $x $x_far]
            set x $x_far
        }
        set passage [passage_at $x]
        set edge [expr {$y_far > $band_y2 ? "north" : "south"}]
        lappend found $cut_at($passage,$edge)
        if {($edge eq "north") == ($y < $band_mid) && [info exists cut_at($passage,middle)]} {
            lappend found $cut_at($passage,middle)
        }
    } elseif {($yd < $band_y1) != ($ys < $band_y1)} {
        set passage [passage_at $xd]
        foreach edge {south north middle} {
            if {[info exists cut_at($passage,$edge)]} { lappend found $cut_at($passage,$edge) }
        }
    }
    return $found
}

set skipped     [dict create supply 0 clock 0 "no driver" 0 "several drivers" 0 "no sink" 0]
set nets        0
set connections 0
set demand      [lrepeat [llength $cuts] 0]
set demand_in   $demand
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        dict incr skipped supply
        continue
    }
    set clock   [expr {[$net getSigType] eq "CLOCK"}]
    set drivers {}
    set sinks   {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
        lappend [expr {[$iterm getIoType] eq "OUTPUT" ? "drivers" : "sinks"}] [iterm_xy $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "sinks"}] [box_xy [$bterm getBBox]]
    }
    set reason [expr {$clock ? "clock" : ![llength $drivers] ? "no driver" :
                      [llength $drivers] > 1 ? "several drivers" : ![llength $sinks] ? "no sink" : ""}]
    if {$reason ne ""} {
        dict incr skipped $reason
        continue
    }
    set hits    {}
    set hits_in {}
    foreach sink $sinks {
        foreach cut [crossed {*}[lindex $drivers 0] {*}$sink 0] { dict set hits $cut 1 }
        foreach cut [crossed {*}[lindex $drivers 0] {*}$sink 1] { dict set hits_in $cut 1 }
        incr connections
    }
    foreach cut [dict keys $hits] { lset demand $cut [expr {[lindex $demand $cut] + 1}] }
    foreach cut [dict keys $hits_in] { lset demand_in $cut [expr {[lindex $demand_in $cut] + 1}] }
    incr nets
}

# --------------------------------------------------------------------------
# Supply
# --------------------------------------------------------------------------

# Routing layers up to the top signal layer. Those under the lowest signal
# layer carry no through-routes and are listed apart.
lassign [split $signal_layers -] low_layer high_layer
set low_level  [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $high_level} continue
    lappend layers $layer
    set shapes([$layer getName]) {}
}
foreach grid [$block getTrackGrids] {
    set track_grid([[$grid getTechLayer] getName]) $grid
}

proc add_shape {layer x1 y1 x2 y2} {
    if {$layer ne "NULL" && [info exists ::shapes([$layer getName])]} {
        lappend ::shapes([$layer getName]) $x1 $y1 $x2 $y2
    }
}

# Supply wires and vias
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend supply_nets [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                add_shape [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
            }
        }
    }
}

# Macro obstructions and routing blockages
set macro_obstructions 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach box [[$inst getMaster] getObstructions] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $rect
        add_shape [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr macro_obstructions
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tracks of a layer that cross a cut, less those whose wire would come
# closer to a shape than the layer's spacing plus half its width.
proc free_tracks {layer vertical position low high} {
    if {![info exists ::track_grid([$layer getName])]} {
        fail "no track grid on [$layer getName]"
    }
    set grid   $::track_grid([$layer getName])
    set tracks {}
    set count  [expr {$vertical ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [expr {$vertical ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin lines step
        for {set line [expr {max(0, ($low - $origin + $step - 1) / $step)}]} {$line < $lines} {incr line} {
            set track [expr {$origin + $line * $step}]
            if {$track >= $high} break
            lappend tracks $track
        }
    }
    set tracks [lsort -integer -unique $tracks]
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}]
    foreach {x1 y1 x2 y2} $::shapes([$layer getName]) {
        lassign [expr {$vertical ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] along1 along2 low high
        if {$along1 > $position || $along2 < $position} continue
        set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {int(floor($low - $margin))}]] + 1}]
        set last  [lsearch -sorted -integer -bisect $tracks [expr {int(ceil($high + $margin)) - 1}]]
        for {set track $first} {$track <= $last} {incr track} { set blocked($track) 1 }
    }
    expr {[llength $tracks] - [array size blocked]}
}

# --------------------------------------------------------------------------
# Bank read wire
# --------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.x_source} [plain [$inst getName]] -> lane]} {
        set source_lane($inst) $lane
        if {$lane ni $lanes} { lappend lanes $lane }
    }
}
if {![llength $lanes]} {
    fail "no x_source registers in $db_file"
}
set lanes [lsort -integer $lanes]

# Longest wire from a driver pin through combinational cells to each lane's
# x_source registers, in database units (-1 where none is reached).
proc read_tail {driver} {
    global tail visiting lanes source_lane
    if {[info exists tail($driver)]} { return $tail($driver) }
    if {[info exists visiting($driver)]} {
        fail "combinational loop at [plain [[$driver getInst] getName]]"
    }
    set visiting($driver) 1
    set best [lrepeat [llength $lanes] -1]
    lassign [iterm_xy $driver] x y
    set net [$driver getNet]
    foreach sink [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set inst [$sink getInst]
        if {[$sink getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
        lassign [iterm_xy $sink] sink_x sink_y
        set hop [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
            if {[info exists source_lane($inst)]} {
                set slot [lsearch -exact $lanes $source_lane($inst)]
                lset best $slot [expr {max($hop, [lindex $best $slot])}]
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] ne "OUTPUT"} continue
            set best [lmap old $best length [read_tail $output] {
                expr {$length < 0 ? $old : max($old, $hop + $length)}
            }]
        }
    }
    unset visiting($driver)
    set tail($driver) $best
}

set banks [lsort -integer [array names av1_bank]]
foreach bank $banks {
    set reach($bank) [lrepeat [llength $lanes] -1]
    set pins 0
    foreach iterm [$av1_bank($bank) getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set reach($bank) [lmap old $reach($bank) length [read_tail $iterm] { expr {max($old, $length)} }]
        incr pins
    }
    if {!$pins} {
        fail "bank $bank has no connected rd_out pins"
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Lines are collected and written once every section is computed.
set lines {}
proc out {args} { lappend ::lines [join $args] }

out "Track budget of the bank field"
out ""
out [format "%-16s %s" database $db_file]
out [format "%-16s y %s to %s um (the AV1 banks), middle at %s um" \
    band [um $band_y1] [um $band_y2] [um $band_mid]]
out [format "%-16s special wires of %s, %d macro obstructions, %d routing blockages" \
    "tracks taken by" [join $supply_nets " and "] $macro_obstructions [llength [$block getObstructions]]]
out [format "%-16s %s, lower layers counted but listed apart" "signal layers" $signal_layers]
out ""
out [string trim {
Every signal net is split into driver-to-sink connections, each an L-shaped
route in its bounding box, and counts once at a cut that one of them crosses.
With both ends in the band, the horizontal leg stays in the band. With the ends
on opposite sides, the vertical leg runs at the driver's x through the band. A
connection with exactly one end in the band is read two ways at the column
cuts. In the out reading, the vertical leg runs at that end's x to the edge
facing the other end, and the horizontal leg lies outside the band. In the in
reading, the horizontal leg runs inside the band at that end's y, and the
vertical leg at the other end's x. Every other connection counts alike in both
readings, and the band edge and middle cuts take the out reading only. A
vertical leg past the band's middle in a gap between bank columns crosses its
middle cut. Pins stand at the centre of their shapes, macro pins on a west or
east edge just outside it, and unplaced cells at the centre of their region. A
track is lost within the layer's spacing plus half its width of a supply shape,
a macro obstruction or a routing blockage.}]
out ""
out [format "%-30s %d of %d" "nets counted" $nets [llength [$block getNets]]]
out [format "%-30s %d" "connections counted" $connections]
dict for {reason count} $skipped {
    out [format "%-30s %d" "nets skipped, $reason" $count]
}
out [format "%-30s %d" "cells at their region's centre" $at_region]

proc use_text {demand free} {
    expr {$free ? [format %.1f [expr {100.0 * $demand / $free}]] : ($demand ? "-" : "0.0")}
}

foreach vertical {1 0} title {"Column cuts, free tracks on horizontal layers"
                              "Band edge and middle cuts, free tracks on vertical layers"} \
        demand_labels {{out in} demand} use_labels {{out% in%} use%} {
    set readings [expr {$vertical ? [list $demand $demand_in] : [list $demand]}]
    set counted {}
    set apart   {}
    foreach layer $layers {
        if {([$layer getDirection] eq "HORIZONTAL") != $vertical} continue
        lappend [expr {[$layer getRoutingLevel] < $low_level ? "apart" : "counted"}] $layer
    }
    set header [format "%-22s %-16s" cut "at um"]
    foreach label $demand_labels { append header [format " %6s" $label] }
    foreach layer $counted { append header [format " %6s" [$layer getName]] }
    append header [format " %6s" free]
    foreach label $use_labels { append header [format " %6s" $label] }
    append header [format "  %-5s" mark]
    foreach layer $apart { append header [format " %6s" [$layer getName]] }
    out "\n$title\n\n[string trimright $header]"
    set index -1
    foreach cut $cuts {
        lassign $cut name cut_vertical position low high
        incr index
        set cut_demands [lmap reading $readings { lindex $reading $index }]
        if {$cut_vertical != $vertical} continue
        set at [expr {$vertical ? "x [um $position]" : "[um $low]-[um $high]"}]
        set line [format "%-22s %-16s" $name $at]
        foreach value $cut_demands { append line [format " %6d" $value] }
        set free 0
        foreach layer $counted {
            set tracks [free_tracks $layer $vertical $position $low $high]
            incr free $tracks
            append line [format " %6d" $tracks]
        }
        set worst [tcl::mathfunc::max {*}$cut_demands]
        set mark  [expr {$worst > $free ? "OVER" : $worst > 0.8 * $free ? "TIGHT" : ""}]
        append line [format " %6d" $free]
        foreach value $cut_demands { append line [format " %6s" [use_text $value $free]] }
        append line [format "  %-5s" $mark]
        foreach layer $apart {
            append line [format " %6d" [free_tracks $layer $vertical $position $low $high]]
        }
        out [string trimright $line]
    }
}
out "\nUse is the demand over the free tracks of the signal layers. OVER marks a"
out "demand above them and TIGHT a use above 80%. A column cut is marked by the"
out "higher of its out and in readings."

# Release 1.1's worst bank read has 78.6 ps of wire (+3.4 ps at 680 ps) and is 51.6 ps short at 625 ps, so 78.6 - 51.6 = 27.0 ps.
set wire_ps_per_um 0.33
set wire_budget_ps 27.0

set header [format "%-5s" lane]
foreach bank $banks { append header [format " %7s" "bank $bank"] }
append header [format " %6s %8s %6s  mark" worst um ps]
out "\nBank read wire in um, rd_out to x_source through combinational cells\n\n$header"
foreach lane $lanes {
    set slot  [lsearch -exact $lanes $lane]
    set line  [format "%-5s" $lane]
    set worst [lindex $banks 0]
    foreach bank $banks {
        set length [lindex $reach($bank) $slot]
        append line [format " %7s" [expr {$length < 0 ? "-" : [format %.1f [expr {$length / double($dbu)}]]}]]
        if {$length > [lindex $reach($worst) $slot]} { set worst $bank }
    }
    set length [lindex $reach($worst) $slot]
    if {$length < 0} {
        fail "no bank reaches the x_source registers of lane $lane"
    }
    set ps [expr {$length / double($dbu) * $wire_ps_per_um}]
    set mark [expr {$ps > $wire_budget_ps ? "OVER" : ""}]
    out [string trimright [format "%s %6s %8s %6.1f  %s" $line $worst [um $length] $ps $mark]]
}
out "\nThe wire is the sum of driver-to-sink distances along the longest path, at"
out [format "%.2f ps/um against a budget of %.1f ps. A bank that reaches none of the" $wire_ps_per_um $wire_budget_ps]
out "lane's x_source registers is marked -."

set report [open $::env(TRACK_REPORT) w]
puts $report [join $lines \n]
close $report
puts "Track budget: $::env(TRACK_REPORT)"
