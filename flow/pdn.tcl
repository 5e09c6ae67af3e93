# ==========================================================================
# pdn.tcl
# Power grid: M1/M2 rails, M5-M7 straps, M8/M9 mesh, macro grids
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
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width   -spacing 0.072 -pitch $m5_pitch   -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width   -spacing 0.096 -pitch $m6_pitch   -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $m7_width   -spacing 0.128 -pitch $m7_pitch   -offset 2.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0

# The rails on M1 and M2 meet the straps by stacks from M2 up: V1 cuts
# under the straps broke the deck's corner spacing to the signal vias.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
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

pdngen
