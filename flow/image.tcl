# ==========================================================================
# image.tcl
# Layout picture of a saved stage, drawn by openroad
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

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
# loader, registers. Cells that synthesis named only by number stay grey.
set units {
    {g_lane0.*}    {g_lane1.*}    {g_lane2.*}    {g_lane3.*}
    {u_crossbar.*} {g_*bank*.u_arbiter.* u_token.*}
    {u_dispatch.* u_merge.*} {u_loader.* u_apb_regs.* u_core_regs.*}
}
foreach inst [[ord::get_db_block] getInsts] {
    set full_name [$inst getName]
    set name [string map {\\ "" [ "" ] ""} $full_name]
    set group 0
    foreach patterns $units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                gui::highlight_inst $full_name $group
                break
            }
        }
        incr group
    }
}

# Without an area the offscreen window has no size yet and nothing is saved.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
save_image -resolution 0.25 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE_OUT)
exit
