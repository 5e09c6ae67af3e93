# ==========================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

read_db $in_dir/drawknife.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# A first pass with floating pins, then the pins follow their cells.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 5
global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# buffer_ports passes over inputs under case analysis (scan_en, scan_in), so
# a second pass buffers every port that still meets logic.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
source $flow_dir/port_buffers.tcl

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# The lane's D-stage compare and the request-grant round trip miss by about
# 150 ps on placement alone, so setup is repaired here, ahead of the tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Placed timing (SS, func)
# --------------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/report_paths.tcl

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def
