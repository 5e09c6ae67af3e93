# ==========================================================================
# floorplan.tcl
# Outline, macros, taps, pins, power grid and scan flops
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set netlist $::env(FLOW_NETLIST)
set out_dir $::env(FLOW_OUT)

read_verilog $netlist
link_design drawknife
read_sdc $func_sdc

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_w   [expr {[$site getWidth]  / double($dbu)}]
set row_h    [expr {[$site getHeight] / double($dbu)}]
set target   [expr {($cell_area + $macro_area) / $core_utilization}]
set rows     [expr {round(sqrt($target / $aspect_ratio) / $row_h)}]
set core_h   [expr {$rows * $row_h}]
set sites    [expr {round($target / $core_h / $site_w)}]
set core_w   [expr {$sites * $site_w}]
set die_w    [expr {$core_w + 2 * $core_margin}]
set die_h    [expr {$core_h + 2 * $core_margin}]

set outline [open $out_dir/outline.rpt w]
foreach {label value} [list \
        "standard cells"           $cells \
        "cell area um2"            [format %.1f $cell_area] \
        "macro area um2"           [format %.1f $macro_area] \
        "core width um"            [format %.3f $core_w] \
        "core height um"           [format %.3f $core_h] \
        "core area um2"            [format %.1f [expr {$core_w * $core_h}]] \
        "die width um"             [format %.3f $die_w] \
        "die height um"            [format %.3f $die_h] \
        "utilization pct"          [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]] \
        "aspect ratio"             [format %.4f [expr {$core_w / $core_h}]]] {
    puts $outline [format "%-24s %s" $label $value]
    puts [format "Outline: %-24s %s" $label $value]
}
close $outline

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/rc.tcl

# --------------------------------------------------------------------------
# Macros and taps
# --------------------------------------------------------------------------

source $flow_dir/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set lane_x1 [expr {$core_llx + $big_w + $macro_halo}]
set lane_x2 [expr {$core_urx - $big_w - $macro_halo}]

set_io_pin_constraint -pin_names [get_ports $west_pins] \
    -region left:[expr {$middle_y}]-[expr {$middle_y + 2 * $big_h}]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$lane_x1-$lane_x2
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$lane_x1-$lane_x2

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 5

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

source $flow_dir/pdn.tcl

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def
