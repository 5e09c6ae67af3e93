# ==========================================================================
# layout_image.tcl
# Picture of the routed layout, drawn by openroad
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/png_note.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Upper signal routing (M6, M7) over the cells; the lower layers, the
# supply mesh and the fillers would hide it.
gui::set_display_controls "Layers/*"             visible false
foreach layer {M6 M7} {
    gui::set_display_controls "Layers/$layer"    visible true
}
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*"     visible true

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE_OUT)

png_note $::env(IMAGE_OUT) "flow/layout_image.tcl (openroad save_image)"
exit
