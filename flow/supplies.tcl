# ==========================================================================
# supplies.tcl
# Supply pins of cells added after the grid, onto VDD and VSS
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
