# ==========================================================================
# congestion_image.tcl
# Routing congestion heat map of the placed design
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The layout's own router leaves no congestion data in the DEF, so the map
# is drawn from a global route of openroad on the same placement and layers.
set_thread_count $threads
global_route -allow_congestion

gui::set_display_controls "Layers/*"         visible false
gui::set_display_controls "Nets/*"           visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/*"           visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
save_image -resolution 0.25 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE_OUT)
exit
