# ==========================================================================
# eco_image.tcl
# Picture of the count ECO's cells on the layout
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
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

# Colours by function group of the ECO report's added cells: lanes 0 to 3,
# merge entry count, result word and ID, and the buffers of clock, scan,
# isolation and repair.
proc colour_of {group} {
    if {[regexp {^lane (\d)} $group -> lane]} { return $lane }
    if {[string match "merge entry count*" $group]} { return 4 }
    if {[string match "result word*" $group] || [string match "APB*" $group]} { return 5 }
    return 6
}

set file [open $::env(IMAGE_TABLE)]
set listing 0
set count 0
foreach line [split [read $file] \n] {
    if {$line eq "Cells added"} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+(.*)$} $line -> name group]} continue
    gui::highlight_inst $name [colour_of $group]
    incr count
}
close $file
if {!$count} {
    puts "eco_image.tcl: no added cells in $::env(IMAGE_TABLE)"
    exit 1
}

# Without an area the offscreen window has no size yet and nothing is saved.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE_OUT)

png_note $::env(IMAGE_OUT) "eco/count/eco_image.tcl (openroad save_image)"
puts "eco_image.tcl: $count cells drawn"
exit
