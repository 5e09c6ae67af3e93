# ==========================================================================
# floorplan.tcl
# The grade's floorplan: release 1.1's outline and pins, macros, lane
# regions, taps, power grid and scan flops
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

set netlist $::env(FLOW_NETLIST)
set out_dir $::env(FLOW_OUT)

read_verilog $netlist
link_design drawknife
read_sdc $func_sdc

source $flow_dir/scan_swap.tcl

# Registers, clock gates and lockup latches in the grade's threshold
# voltage (specification 13.6): each cell of the same drive and footprint.
if {$register_vt ne ""} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^((SDF|DFF|ICG|DLL|DHL)[A-Za-z0-9]+_ASAP7_75t_)R$} $name -> stem]} continue
        set twin [[ord::get_db] findMaster $stem$register_vt]
        if {$twin eq "NULL"} {
            error "no cell $stem$register_vt for [$inst getName]"
        }
        $inst swapMaster $twin
        incr swapped
    }
    puts "Registers: $swapped cells to ${register_vt}VT"
}

# --------------------------------------------------------------------------
# Outline: release 1.1's die and core
# --------------------------------------------------------------------------

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Macros, lane regions and taps
# --------------------------------------------------------------------------

source $flow_dir/macros.tcl

# With bank_pins_centre, the two middle columns of AV1 banks (banks 2 and 3
# west of the centre, 4 and 5 east of it) are turned so that their pins
# face the passage between the pairs, each on the same box: the outer
# columns keep their channels. Each macro keeps its row (lower or upper)
# and its upside-down flip.
if {$bank_pins_centre} {
    foreach {index orient} {2 R180 3 MY 4 MX 5 R0} {
        set inst [lindex $av1_banks $index]
        set box  [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        set moved [$inst getBBox]
        if {[$moved xMin] != $x || [$moved yMin] != $y} {
            $inst setLocation [expr {2 * $x - [$moved xMin]}] [expr {2 * $y - [$moved yMin]}]
        }
        $inst setPlacementStatus FIRM
        puts "Banks: [$inst getName] turned $orient at ([expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}])"
    }
}
# The channels between the bank columns carry each bank's read data to
# four lanes from pins on the macros' facing edges. Where channel_density
# is set, placement may fill each channel only to that percentage, so that
# the wires leave the pins without detours; with channel_centre, the
# passage between the two pairs of columns, which carries the wires
# between the north and south bands, is held to it too.
if {$channel_density ne ""} {
    set channel_y1 [expr {round($middle_y * $dbu)}]
    set channel_y2 [expr {round(($middle_y + 2 * $big_h + $flip_shift) * $dbu)}]
    set passages {}
    foreach pair_x [list $pair1_x $pair2_x] {
        lappend passages [list [expr {$pair_x + $big_w}] [expr {$pair_x + $big_w + $channel_width}]]
    }
    if {$channel_centre} {
        lappend passages [list [expr {$pair1_x + $pair_w}] $pair2_x]
    }
    foreach passage $passages {
        set channel_x1 [expr {round([lindex $passage 0] * $dbu)}]
        set channel_x2 [expr {round([lindex $passage 1] * $dbu)}]
        set blockage [odb::dbBlockage_create $block $channel_x1 $channel_y1 $channel_x2 $channel_y2]
        $blockage setSoft
        $blockage setMaxDensity $channel_density
        puts [format "Channel: (%.3f %.3f) (%.3f %.3f) um filled to %s%%" \
            [expr {$channel_x1 / double($dbu)}] [expr {$channel_y1 / double($dbu)}] \
            [expr {$channel_x2 / double($dbu)}] [expr {$channel_y2 / double($dbu)}] $channel_density]
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Pins: release 1.1's shapes and places
# --------------------------------------------------------------------------

source $pins_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$bterm getBPins]] != 1} {
        error "pin [$bterm getName] is not placed by $pins_file"
    }
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}

# The lanes' regions, some of which stand at their pins
source $fast_dir/regions.tcl

# --------------------------------------------------------------------------
# Power grid, utilization
# --------------------------------------------------------------------------

switch -exact $grid_over_macros {
    thinned { source $fast_dir/pdn.tcl }
    dense   { source $flow_dir/pdn.tcl }
    default { error "grid_over_macros is $grid_over_macros, not thinned or dense" }
}

set cell_area 0.0
set macro_area_total 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area_total [expr {$macro_area_total + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set outline [open $out_dir/outline.rpt w]
foreach {label value} [list \
        "standard cells"    $cells \
        "cell area um2"     [format %.1f $cell_area] \
        "macro area um2"    [format %.1f $macro_area_total] \
        "core area um2"     [format %.1f $core_area] \
        "utilization pct"   [format %.2f [expr {100 * ($cell_area + $macro_area_total) / $core_area}]]] {
    puts $outline [format "%-24s %s" $label $value]
    puts [format "Outline: %-24s %s" $label $value]
}
close $outline

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def
