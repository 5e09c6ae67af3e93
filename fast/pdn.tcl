# ==========================================================================
# pdn.tcl
# The grade's power grid, with M6 thinned over the large macros
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid: release 1.0's
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width   -spacing 0.072 -pitch $m5_pitch   -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width   -spacing 0.096 -pitch $m6_pitch   -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width   -spacing 0.128 -pitch $m7_pitch   -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0

# Stacks from M2 up join the rails to the straps, because V1 cuts under
# the straps broke the corner spacing to the signal vias. V6 and V8 take
# wider cut pitches than the defaults to pass the cut spacing rule and the
# GDS check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Each large macro gets a grid of its own, which replaces the one above
# and holds sparse M6 pairs spread evenly over the macro and its halo. The
# core grid's M6 then stops at the halo, while its M5 and M7 run on over
# the macro. Macros under 20 um tall (the HEVC banks) keep the core M6.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set large_height 20.0
set large_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getHeight] >= $large_height * $dbu} {
        lappend large_masters $master
    }
}
set large_masters [lsort -unique $large_masters]
if {![llength $large_masters]} {
    error "no macro $large_height um tall or more for the sparse M6 grid"
}

set pair_height [expr {2 * $m6_width + 0.096}]
foreach master $large_masters {
    set name   [$master getName]
    set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
    set pitch  [expr {$height / $macro_m6_pairs}]
    define_pdn_grid -name sparse_$name -voltage_domains CORE -macro -cells "^$name\$" -halo $macro_halo
    add_pdn_stripe -grid sparse_$name -layer M6 -width $m6_width -spacing 0.096 -pitch $pitch \
        -offset [expr {($pitch - $pair_height) / 2}]
    add_pdn_connect -grid sparse_$name -layers {M4 M5}
    add_pdn_connect -grid sparse_$name -layers {M5 M6}
    add_pdn_connect -grid sparse_$name -layers {M6 M7} -cut_pitch 0.078
    puts [format "Power grid: M6 over %s in %d pairs, %.3f um apart" $name $macro_m6_pairs $pitch]
}

# The HEVC banks, where the drop is worst, get denser M5 and M6 straps of a
# grid of their own, which replace the core's over each bank and its halo
# and join their M4 supply pins to M7 over more vias.
if {[llength $hevc_grid_pitches]} {
    lassign $hevc_grid_pitches hevc_m5_pitch hevc_m6_pitch
    define_pdn_grid -name dense_hevc -voltage_domains CORE -macro -cells {^fakeram7_64x28$} -halo $macro_halo
    add_pdn_stripe -grid dense_hevc -layer M5 -width $m5_width -spacing 0.072 -pitch $hevc_m5_pitch -offset 0.3
    add_pdn_stripe -grid dense_hevc -layer M6 -width $m6_width -spacing 0.096 -pitch $hevc_m6_pitch -offset 0.3
    add_pdn_connect -grid dense_hevc -layers {M4 M5}
    add_pdn_connect -grid dense_hevc -layers {M5 M6}
    add_pdn_connect -grid dense_hevc -layers {M6 M7} -cut_pitch 0.078
    puts [format "Power grid: M5 every %.3f um and M6 every %.3f um over the HEVC banks" $hevc_m5_pitch $hevc_m6_pitch]
}

pdngen
