# ==========================================================================
# pdn.tcl
# Power grid: M1 rails, M5-M7 straps, M8/M9 mesh, macro grids
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width   -spacing 0.072 -pitch $m5_pitch   -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width   -spacing 0.096 -pitch $m6_pitch   -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width   -spacing 0.128 -pitch $m7_pitch   -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6   -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6   -pitch $mesh_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the cut spacing rule, hence the wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays fail the GDS check, hence the wider cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# --------------------------------------------------------------------------
# Wide pitch over the AV1 field
# --------------------------------------------------------------------------

# The grid builder trims straps at obstructions, so M5 and M7 are masked
# over the field but for the straps nearest the centre lines of each macro
# column and channel, which feed the macros and the channel rails. The
# masks are removed once the grid stands.
proc field_masks {layer offset pitch width set_width} {
    global av1_field field_lines core_llx dbu
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set masks {}
    foreach box $av1_field {
        lassign $box x1 y1 x2 y2
        set start $x1
        foreach line [lsort -real $field_lines] {
            if {$line < $x1 || $line > $x2} continue
            set strap_x [expr {$core_llx + $offset + $pitch * round(($line - $core_llx - $offset) / $pitch)}]
            if {$strap_x - $width / 2 - 0.3 > $start} {
                lappend masks [odb::dbObstruction_create $block $tech_layer \
                    [expr {round($start * $dbu)}] [expr {round($y1 * $dbu)}] \
                    [expr {round(($strap_x - $width / 2 - 0.3) * $dbu)}] [expr {round($y2 * $dbu)}]]
            }
            set start [expr {max($start, $strap_x - $width / 2 + $set_width + 0.3)}]
        }
        if {$start < $x2} {
            lappend masks [odb::dbObstruction_create $block $tech_layer \
                [expr {round($start * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        }
    }
    return $masks
}

set masks [concat \
    [field_masks M5 1.2 $m5_pitch $m5_width [expr {2 * $m5_width + 0.072}]] \
    [field_masks M7 2.4 $m7_pitch $m7_width [expr {2 * $m7_width + 0.128}]]]

pdngen

foreach mask $masks {
    odb::dbObstruction_destroy $mask
}
