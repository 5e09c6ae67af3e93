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
source $fast_dir/regions.tcl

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

# --------------------------------------------------------------------------
# Power grid, utilization
# --------------------------------------------------------------------------

source $flow_dir/pdn.tcl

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
