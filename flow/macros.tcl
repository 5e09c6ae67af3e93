# ==========================================================================
# macros.tcl
# Places the 16 macros in three bands, fixed and on grid
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Rows (0.27) and M4 tracks (0.048) meet every 2.16 um in y, so macro pins
# land on tracks; x follows the site width.
set grid_x 0.054
set grid_y 2.16

proc snap {value grid origin mode} {
    set steps [expr {($value - $origin) / $grid}]
    set steps [expr {$mode eq "down" ? floor($steps + 1e-6) : $mode eq "up" ? ceil($steps - 1e-6) : round($steps)}]
    return [expr {$origin + $steps * $grid}]
}

proc index_of {name} {
    regexp {\[(\d+)\\?\]} $name -> index
    return $index
}

# --------------------------------------------------------------------------
# Find the macros
# --------------------------------------------------------------------------

set overlays   {}
set av1_banks  {}
set hevc_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram7_64x256" && [string match *u_overlay* $name]} {
        lappend overlays [list [index_of $name] $inst]
    } elseif {$master eq "fakeram7_64x256"} {
        lappend av1_banks [list [index_of $name] $inst]
    } elseif {$master eq "fakeram7_64x28"} {
        lappend hevc_banks [list [index_of $name] $inst]
    }
}
set overlays   [lmap item [lsort -integer -index 0 $overlays]   {lindex $item 1}]
set av1_banks  [lmap item [lsort -integer -index 0 $av1_banks]  {lindex $item 1}]
set hevc_banks [lmap item [lsort -integer -index 0 $hevc_banks] {lindex $item 1}]

if {[llength $overlays] != 4 || [llength $av1_banks] != 8 || [llength $hevc_banks] != 4} {
    error "expected 4 overlays, 8 AV1 banks and 4 HEVC banks, found\
           [llength $overlays], [llength $av1_banks] and [llength $hevc_banks]"
}

set big_w   [expr {[[[lindex $av1_banks 0] getMaster] getWidth]  / double($dbu)}]
set big_h   [expr {[[[lindex $av1_banks 0] getMaster] getHeight] / double($dbu)}]
set small_w [expr {[[[lindex $hevc_banks 0] getMaster] getWidth]  / double($dbu)}]
set small_h [expr {[[[lindex $hevc_banks 0] getMaster] getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# Bands
# --------------------------------------------------------------------------

set north_y  [snap [expr {$core_ury - $big_h}] $grid_y 0 down]
set south_y  [snap $core_lly $grid_y 0 up]
set middle_y [snap [expr {($core_lly + $core_ury) / 2.0 - $big_h}] $grid_y 0 nearest]

set gap_north [expr {$north_y - ($middle_y + 2 * $big_h)}]
set gap_south [expr {$middle_y - ($south_y + $big_h)}]
puts [format "Macro bands: south %.3f, middle %.3f, north %.3f; gaps %.3f and %.3f um (stack %.1f of %.1f)" \
          $south_y $middle_y $north_y $gap_south $gap_north \
          [expr {4 * $big_h + 2 * $band_gap}] [expr {$core_ury - $core_lly}]]

# --------------------------------------------------------------------------
# Middle band columns
# --------------------------------------------------------------------------

set pair_w  [expr {2 * $big_w + $channel_width}]
set free_w  [expr {$core_urx - $core_llx - 2 * $pair_w - $small_w - $macro_halo}]
if {$free_w < 0} {
    error [format "core is %.2f um too narrow for the middle band" [expr {-$free_w}]]
}
set pair1_x [snap [expr {$core_llx + $west_share * $free_w}] $grid_x $core_llx nearest]
set pair2_x [snap [expr {$pair1_x + $pair_w + $centre_share * $free_w}] $grid_x $core_llx nearest]
puts [format "Middle band: west logic %.2f, centre %.2f, east logic %.2f um" \
          [expr {$pair1_x - $core_llx}] [expr {$pair2_x - $pair1_x - $pair_w}] \
          [expr {$core_urx - $small_w - $pair2_x - $pair_w}]]

proc put_macro {inst x y orient} {
    global dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Each pair faces its channel: the west column is mirrored so that its pins,
# on the macro's left edge, turn east. The upper macro of a column is also
# flipped upside down, because its lowest pin lies 0.048 um above its edge,
# closer than the 0.072 um that M4 asks from the lower macro's obstruction.
# Flipped, its pins fall between M4 tracks, so it stands 2.5 pitches
# higher: back on the tracks, and clear of the lower obstruction by more
# than the same 0.072 um.
set flip_shift 0.120
set column 0
foreach pair_x [list $pair1_x $pair2_x] {
    set west_col_x $pair_x
    set east_col_x [snap [expr {$pair_x + $big_w + $channel_width}] $grid_x $core_llx up]
    foreach {x lower upper} [list $west_col_x MY R180 $east_col_x R0 MX] {
        put_macro [lindex $av1_banks [expr {2 * $column}]] \
            $x [expr {$middle_y + $big_h + $flip_shift}] $upper
        put_macro [lindex $av1_banks [expr {2 * $column + 1}]] $x $middle_y $lower
        incr column
    }
}

# HEVC banks stacked at the east edge, pins facing west.
set hevc_x     [snap [expr {$core_urx - $small_w}] $grid_x $core_llx down]
set hevc_pitch [snap [expr {$small_h + 2 * $macro_halo}] $grid_y 0 up]
set hevc_y     [snap [expr {$middle_y + $big_h - 2 * $hevc_pitch}] $grid_y 0 nearest]
foreach inst $hevc_banks {
    put_macro $inst $hevc_x $hevc_y R0
    set hevc_y [expr {$hevc_y + $hevc_pitch}]
}

# --------------------------------------------------------------------------
# Overlays in the corners
# --------------------------------------------------------------------------

set west_x [snap $core_llx $grid_x $core_llx up]
set east_x [snap [expr {$core_urx - $big_w}] $grid_x $core_llx down]
foreach lane {0 1 2 3} x [list $west_x $east_x $west_x $east_x] \
        y [list $north_y $north_y $south_y $south_y] orient {MY R0 MY R0} {
    put_macro [lindex $overlays $lane] $x $y $orient
}

# --------------------------------------------------------------------------
# Halos
# --------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $overlays $av1_banks $hevc_banks] {
    set box [$inst getBBox]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    $inst setPlacementStatus FIRM
}
