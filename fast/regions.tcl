# ==========================================================================
# regions.tcl
# One placement region for each lane, beside its overlay
# ==========================================================================
#
# Sourced by fast/floorplan.tcl after the macros stand. Each region is found
# by query: its overlay's box gives the corner, the bank macros of the
# middle band give the band's inner edge, and the core's centre line parts
# the two lanes of a band (specification 8, 13.3). With members set to
# registers, a region holds the lane's registers and clock gates, found by
# name; with units it also holds the logic that flow/units.tcl gives the
# lane by its neighbours; with lane_logic it holds that logic less the
# crossbar, the cells between the bank macros' read data and the first
# registers, which stays between the banks and the lanes. With field, the
# regions of the bank field of fast/field.tcl are made. With none, no
# region is made, and each lane's planned box is still kept for the
# placed-design check.

array set unit {}
if {$lane_region_members eq "units"} {
    source $flow_dir/units.tcl
} elseif {$lane_region_members eq "registers"} {
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} continue
        if {[regexp {^g_lane\[(\d+)\]\.} [string map {\\ ""} [$inst getName]] -> lane]} {
            set unit($inst) lane$lane
        }
    }
} elseif {$lane_region_members eq "lane_logic"} {
    source $flow_dir/units.tcl
    source $fast_dir/crossbar_cone.tcl
    foreach inst $crossbar_cells {
        unset -nocomplain unit($inst)
    }
} elseif {$lane_region_members eq "field"} {
    source $flow_dir/units.tcl
    source $fast_dir/field.tcl
    set file [open $out_dir/regions.rpt w]
    puts $file [join $region_report \n]
    close $file
    return
} elseif {$lane_region_members ne "none"} {
    error "lane_region_members is $lane_region_members, not registers, units, lane_logic, field or none"
}

set core     [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Inner edges of the middle band, from the bank macros.
set band_top    [$core yMin]
set band_bottom [$core yMax]
foreach inst [concat $av1_banks $hevc_banks] {
    set box [$inst getBBox]
    set band_top    [expr {max($band_top,    [$box yMax])}]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
}

array set lane_area {}
array set lane_cells {}
foreach inst [array names unit] {
    if {![regexp {^lane(\d+)$} $unit($inst) -> lane]} continue
    set master [$inst getMaster]
    lappend lane_cells($lane) $inst
    set lane_area($lane) [expr {[info exists lane_area($lane)] ? $lane_area($lane) : 0.0}]
    set lane_area($lane) [expr {$lane_area($lane) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set region_report {}
foreach lane {0 1 2 3} {
    set box [[lindex $overlays $lane] getBBox]
    set north [expr {[$box yMin] > $centre_y}]
    set west  [expr {[$box xMax] < $centre_x}]
    if {$lane_region_shape eq "band"} {
        set y1 [expr {$north ? $band_top + $halo_dbu : [$core yMin]}]
        set y2 [expr {$north ? [$core yMax] : $band_bottom - $halo_dbu}]
        set x1 [expr {$west ? [$box xMax] + $halo_dbu : $centre_x}]
        set x2 [expr {$west ? $centre_x : [$box xMin] - $halo_dbu}]
    } else {
        set y1 [expr {$north ? $centre_y : [$core yMin]}]
        set y2 [expr {$north ? [$core yMax] : $centre_y}]
        set x1 [expr {$west ? [$core xMin] : $centre_x}]
        set x2 [expr {$west ? $centre_x : [$core xMax]}]
    }
    # With no members, the lane's planned box is kept as the property
    # region_laneN for the placed-design check, and no region steers
    # placement.
    if {$lane_region_members eq "none"} {
        odb::dbStringProperty_create $block region_lane$lane "$x1 $y1 $x2 $y2"
        set line [format "lane %d planned box (%.3f %.3f) (%.3f %.3f) um, no region" $lane \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        puts "Regions: $line"
        lappend region_report $line
        continue
    }
    if {![info exists lane_cells($lane)]} {
        error "no cells found for lane $lane"
    }
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region lane$lane]
    foreach inst $lane_cells($lane) {
        $group addInst $inst
    }
    set area [expr {($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        set dx [expr {min($x2, [$macro xMax] + $halo_dbu) - max($x1, [$macro xMin] - $halo_dbu)}]
        set dy [expr {min($y2, [$macro yMax] + $halo_dbu) - max($y1, [$macro yMin] - $halo_dbu)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - $dx * double($dy) / ($dbu * $dbu)}]
        }
    }
    set line [format "lane %d region (%.3f %.3f) (%.3f %.3f) um, %.1f um2, %d cells, %.1f um2 of cells, %.1f%% full" \
        $lane [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {$y2 / double($dbu)}] $area [llength $lane_cells($lane)] $lane_area($lane) \
        [expr {100 * $lane_area($lane) / $area}]]
    puts "Regions: $line"
    lappend region_report $line
}
set file [open $out_dir/regions.rpt w]
puts $file [join $region_report \n]
close $file
