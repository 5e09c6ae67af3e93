# ==========================================================================
# field.tcl
# Regions of the grade's bank field, found by query
# ==========================================================================
#
# Sourced by fast/regions.tcl when lane_region_members is field, after the
# macros stand and flow/units.tcl has given every cell its unit.

proc field_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc field_name {object} {
    string map {\\ ""} [$object getName]
}

proc cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $area
}

# Cells between the nets given and the registers or macros before them
proc fan_in {nets} {
    set cells {}
    array set seen {}
    set frontier $nets
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[info exists seen($inst)] || [[$inst getMaster] isBlock] || [field_register $inst]} continue
                set seen($inst) 1
                lappend cells $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# Cells between the nets given and the registers or macros after them
proc fan_out {nets} {
    set cells {}
    array set seen {}
    set frontier $nets
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[info exists seen($inst)] || [[$inst getMaster] isBlock] || [field_register $inst]} continue
                set seen($inst) 1
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# Rectangles of a box less the holes given, each as {x1 y1 x2 y2}
proc box_less {box holes} {
    lassign $box x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        foreach x [list $hx1 $hx2] { if {$x > $x1 && $x < $x2} { lappend xs $x } }
        foreach y [list $hy1 $hy2] { if {$y > $y1 && $y < $y2} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set pieces {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set row {}
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set cx1 [lindex $xs $i]
            set cx2 [lindex $xs [expr {$i + 1}]]
            set cy1 [lindex $ys $j]
            set cy2 [lindex $ys [expr {$j + 1}]]
            set covered 0
            foreach hole $holes {
                lassign $hole hx1 hy1 hx2 hy2
                if {$cx1 >= $hx1 && $cx2 <= $hx2 && $cy1 >= $hy1 && $cy2 <= $hy2} { set covered 1 }
            }
            if {$covered} continue
            if {[llength $row] && [lindex $row end 2] == $cx1} {
                lset row end 2 $cx2
            } else {
                lappend row [list $cx1 $cy1 $cx2 $cy2]
            }
        }
        lappend pieces {*}$row
    }
    return $pieces
}

proc box_area {boxes} {
    global dbu
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
    }
    return $area
}

proc snap_row {value} {
    global row_dbu core
    expr {[$core yMin] + round(($value - [$core yMin]) / double($row_dbu)) * $row_dbu}
}

# --------------------------------------------------------------------------
# Cells by query
# --------------------------------------------------------------------------

# The crossbar's kept nets channel_data carry each channel's word for each
# lane, bit index (channel * lanes + lane) * 256 + bit.
set lanes 4
array set channel_nets {}
foreach net [$block getNets] {
    if {[regexp {^u_crossbar\.channel_data\[(\d+)\]$} [field_name $net] -> index]} {
        set channel [expr {$index / (256 * $lanes)}]
        set lane    [expr {($index / 256) % $lanes}]
        lappend channel_nets($channel) $net
        lappend channel_nets(lane$lane) $net
    }
}
foreach key {0 1 lane0 lane1 lane2 lane3} {
    if {![info exists channel_nets($key)]} {
        error "no channel_data nets of the crossbar for $key"
    }
}

# Each slice holds the AND-OR of its channel and the grant registers of its
# four banks (av1_select, index lane * 8 + bank).
array set members {}
foreach channel {0 1} {
    set members(slice$channel) [fan_in $channel_nets($channel)]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_crossbar\.av1_select\[(\d+)\]} [field_name $inst] -> index]} {
        lappend members(slice[expr {($index % 8) / 4}]) $inst
    }
}

# Each lane's X stage: the last choice between the channels, the source
# select and the rate of the source word, and the registers x_source and
# x_rate that they feed.
foreach lane {0 1 2 3} {
    set members(x$lane) [fan_out $channel_nets(lane$lane)]
}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.x_(source|rate)\[} [field_name $inst] -> lane]} {
        lappend members(x$lane) $inst
    }
}

# The HEVC select goes with the lane whose registers it feeds.
set hevc_nets {}
foreach inst $hevc_banks {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend hevc_nets [$iterm getNet]
        }
    }
}
foreach inst [fan_out $hevc_nets] {
    set lanes_fed {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
            if {[regexp {^g_lane\[(\d+)\]\.} [field_name [$sink getInst]] -> lane]} {
                lappend lanes_fed $lane
            }
        }
    }
    set lanes_fed [lsort -unique $lanes_fed]
    if {[llength $lanes_fed] == 1} {
        set unit($inst) lane[lindex $lanes_fed 0]
    }
}

array set placed_in {}
foreach key [array names members] {
    foreach inst $members($key) { set placed_in($inst) $key }
}
foreach inst [array names unit] {
    if {[info exists placed_in($inst)]} continue
    if {[regexp {^lane(\d+)$} $unit($inst) -> lane]} {
        lappend members(lane$lane) $inst
    } elseif {$unit($inst) eq "u_loader"} {
        lappend members(loader) $inst
    } elseif {$unit($inst) in {u_merge u_token}} {
        lappend members(merge) $inst
    } elseif {$unit($inst) eq "u_dispatch"} {
        lappend members(dispatch) $inst
    }
}

# --------------------------------------------------------------------------
# Boxes
# --------------------------------------------------------------------------

# Each box holds its cells' area as placement leaves it (region_growth
# times the area here, for repair and the clock tree) at the grade's
# placement density.
proc needed {key} {
    global members region_growth place_density
    expr {[cell_area $members($key)] * $region_growth / $place_density}
}

set core      [$block getCoreArea]
set row_dbu   [expr {round(0.27 * $dbu)}]
set halo_dbu  [expr {round($macro_halo * $dbu)}]
set centre_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y  [expr {([$core yMin] + [$core yMax]) / 2}]

set band_top    [$core yMin]
set band_bottom [$core yMax]
foreach inst $av1_banks {
    set box [$inst getBBox]
    set band_top    [expr {max($band_top,    [$box yMax])}]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
}

# Channels between the columns of each pair, from the banks whose pins
# face them: banks 0 to 3 the west one, 4 to 7 the east one.
foreach channel {0 1} {
    set west_column [lrange $av1_banks [expr {4 * $channel}] [expr {4 * $channel + 1}]]
    set east_column [lrange $av1_banks [expr {4 * $channel + 2}] [expr {4 * $channel + 3}]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $west_column {[$inst getBBox] xMax}]]
    set x2 [tcl::mathfunc::min {*}[lmap inst $east_column {[$inst getBBox] xMin}]]
    set channel_box($channel) [list [expr {$x1 + $halo_dbu}] $band_bottom [expr {$x2 - $halo_dbu}] $band_top]
}

# The loader at the load_ pins on its edge, and the result merge with the
# end token at the res_ pins, inside the middle band.
proc pin_span {pattern} {
    global block
    set x1 {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {$x1 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            }
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    if {$x1 eq ""} {
        error "no pins $pattern"
    }
    return [list $x1 $y1 $x2 $y2]
}

lassign [pin_span load_*] px1 py1 px2 py2
set height [expr {round([needed loader] * $dbu * $dbu / ($px2 - $px1))}]
set boxes(loader) [list [list $px1 [$core yMin] $px2 [snap_row [expr {[$core yMin] + $height}]]]]

lassign [pin_span res_*] px1 py1 px2 py2
set west_edge [expr {[[[lindex $av1_banks 0] getBBox] xMin] - $halo_dbu}]
set width  [expr {$west_edge - [$core xMin]}]
set height [expr {round([needed merge] * $dbu * $dbu / $width)}]
set y1 [snap_row [expr {min(($py1 + $py2 - $height) / 2, $band_top - $height)}]]
set boxes(merge) [list [list [$core xMin] $y1 $west_edge [expr {$y1 + $height}]]]

# The dispatch below the merge, at the desc_ pins of the same edge.
set height [expr {round([needed dispatch] * $dbu * $dbu / $width)}]
set y2 [snap_row [expr {$band_bottom + $height}]]
if {$y2 > $y1} {
    error "the dispatch and the result merge need [expr {($y2 - $y1) / double($dbu)}] um more of the west edge"
}
set boxes(dispatch) [list [list [$core xMin] $band_bottom $west_edge $y2]]

set region_report {}

# Each lane: its half band beside its overlay, less its X stage at the
# band's inner edge on the centre line and any port box there, and the end
# of its channel at the mouth for the area the half band lacks.
set x_height [expr {round($x_box_height * $dbu)}]
foreach lane {0 1 2 3} {
    set box   [[lindex $overlays $lane] getBBox]
    set north [expr {[$box yMin] > $centre_y}]
    set west  [expr {[$box xMax] < $centre_x}]
    set y1 [expr {$north ? $band_top + $halo_dbu : [$core yMin]}]
    set y2 [expr {$north ? [$core yMax] : $band_bottom - $halo_dbu}]
    set x1 [expr {$west ? [$box xMax] + $halo_dbu : $centre_x}]
    set x2 [expr {$west ? $centre_x : [$box xMin] - $halo_dbu}]

    set width [expr {round([needed x$lane] * $dbu * $dbu / $x_height)}]
    set xy1 [expr {$north ? $y1 : $y2 - $x_height}]
    set xx1 [expr {$west ? $centre_x - $width : $centre_x}]
    set boxes(x$lane) [list [list $xx1 $xy1 [expr {$xx1 + $width}] [expr {$xy1 + $x_height}]]]

    # A lane held by no region keeps its planned half band as the property
    # region_laneN, which the placed-design check measures the lane against.
    if {"lane$lane" ni $field_regions} {
        odb::dbStringProperty_create $block region_lane$lane "$x1 $y1 $x2 $y2"
        lappend region_report [format "lane%d   planned box (%.3f %.3f %.3f %.3f), no region" $lane \
            {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}]]
        continue
    }
    set band [box_less [list $x1 $y1 $x2 $y2] [concat $boxes(x$lane) $boxes(loader)]]
    set lack [expr {[needed lane$lane] - [box_area $band]}]
    lassign $channel_box([expr {$west ? 0 : 1}]) cx1 cy1 cx2 cy2
    set reach [expr {$lane_channel_ends ? max(0, round($lack * $dbu * $dbu / ($cx2 - $cx1))) : 0}]
    if {$reach > 0} {
        set reach [expr {[snap_row [expr {$cy1 + $reach}]] - $cy1}]
        lappend band [expr {$north ? [list $cx1 [expr {$cy2 - $reach}] $cx2 $cy2] : [list $cx1 $cy1 $cx2 [expr {$cy1 + $reach}]]}]
        set mouth($lane) [lindex $band end]
    }
    set boxes(lane$lane) $band
}

# Each slice: its channel less the lanes' ends at its mouths.
foreach channel {0 1} {
    set holes {}
    foreach lane {0 1 2 3} {
        if {[info exists mouth($lane)]} { lappend holes $mouth($lane) }
    }
    set boxes(slice$channel) [box_less $channel_box($channel) $holes]
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

foreach key $field_regions {
    if {![info exists members($key)] || ![llength $members($key)]} {
        error "no cells found for region $key"
    }
    set region [odb::dbRegion_create $block $key]
    foreach box $boxes($key) {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $key]
    foreach inst $members($key) {
        $group addInst $inst
    }
    set area [box_area $boxes($key)]
    set cells [cell_area $members($key)]
    set line [format "%-7s %6d cells %8.1f um2 in %8.1f um2, %5.1f%% full, %d boxes:" $key \
        [llength $members($key)] $cells $area [expr {100 * $cells / $area}] [llength $boxes($key)]]
    foreach box $boxes($key) {
        append line [format " (%.3f %.3f %.3f %.3f)" {*}[lmap value $box {expr {$value / double($dbu)}}]]
    }
    puts "Regions: $line"
    lappend region_report $line
}
