# ==========================================================================
# image.tcl
# Layout picture of a saved stage, drawn by openroad
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/png_note.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*"         visible false
gui::set_display_controls "Nets/*"           visible false
gui::set_display_controls "Instances/*"      visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Units in colours: lanes 0 to 3, crossbar, arbiters, dispatch and merge,
# loader and registers.
source [file join [file dirname [info script]] units.tcl]
set colours {lane0 0 lane1 1 lane2 2 lane3 3 u_crossbar 4 g_av1_bank 5 g_hevc_bank 5 u_token 5
             u_dispatch 6 u_merge 6 u_loader 7 u_apb_regs 7 u_core_regs 7}
foreach inst [array names unit] {
    if {[dict exists $colours $unit($inst)] && ![[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] [dict get $colours $unit($inst)]
    }
}

# Without an area the offscreen window has no size yet and nothing is saved.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE_OUT)

png_note $::env(IMAGE_OUT) "flow/image.tcl (openroad save_image)"
exit
