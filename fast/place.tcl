# ==========================================================================
# place.tcl
# The grade's global placement, scan stitching, repair and legalization
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)

read_db $in_dir/drawknife.odb
read_sdc $func_sdc
source $flow_dir/rc.tcl

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# The pins stand where release 1.1 has them, and each lane's cells keep to
# its region.
global_placement -timing_driven -routability_driven -density $place_density

# The placer and the legalizer close a region to every cell outside its
# group, and the buffers of repair and of the clock tree join no group. So
# the regions steer global placement only: they are removed here, so that
# those buffers can stand beside the lane's cells, and each region's box
# stays in the database as the property region_NAME (the corners of each
# box in database units), which the placed-design check measures the lane
# against.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set corners {}
    foreach box [$region getBoundaries] {
        lappend corners [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    odb::dbStringProperty_create $block region_[$region getName] $corners
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# --------------------------------------------------------------------------
# Scan chains and port buffers
# --------------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
source $flow_dir/port_buffers.tcl

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Placed timing (SS, func)
# --------------------------------------------------------------------------

# The channels' fill limits (fast/floorplan.tcl) steer placement only, and
# a DEF cannot carry a blockage that is both soft and partial, so they go
# once the cells stand.
set channel_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr channel_blockages
    }
}
puts "Channels: $channel_blockages fill limits removed"

estimate_parasitics -placement
source $flow_dir/report_paths.tcl
report_late_ends $out_dir/late_ends.tsv

write_db  $out_dir/drawknife.odb
write_def $out_dir/drawknife.def
