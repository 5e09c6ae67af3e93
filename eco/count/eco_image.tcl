# ==========================================================================
# eco_image.tcl
# Picture of the count ECO's cells on the layout
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $flow_dir/png_note.tcl

# The viewer's exit drops the status, so a failed run must not leave an old
# picture behind for the make target's check to find.
file delete -force $::env(IMAGE_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*"             visible false
gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Instances/*"          visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*"     visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# --------------------------------------------------------------------------
# ECO cells by function group
# --------------------------------------------------------------------------

# Highlight group of the viewer, its colour and the key's text. Groups 5 and
# 6 of the viewer are dark and read as green and magenta at this scale, so
# orange and pink are taken instead.
set groups {
    lane0   0  "#00ff00"  "lane 0 count"
    lane1   1  "#ffff00"  "lane 1 count"
    lane2   2  "#00ffff"  "lane 2 count"
    lane3   3  "#ff00ff"  "lane 3 count"
    merge   4  "#ff0000"  "merge entry count"
    result  8  "#ffa500"  "result word count field, APB ID"
    other   12 "#ffc0cb"  "clock, scan, isolation and repair cells"
}

proc group_of {function} {
    if {[regexp {^lane (\d)} $function -> lane]} { return lane$lane }
    if {[string match "merge entry count*" $function]} { return merge }
    if {[string match "result word*" $function] || [string match "APB*" $function]} { return result }
    return other
}

foreach {group highlight colour text} $groups {
    set highlight_of($group) $highlight
}
set file [open $::env(IMAGE_TABLE)]
set listing 0
set count 0
foreach line [split [read $file] \n] {
    if {$line eq "Cells added"} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+(.*)$} $line -> name function]} continue
    gui::highlight_inst $name $highlight_of([group_of $function])
    incr count
}
close $file
if {!$count} {
    puts "eco_image.tcl: no added cells in $::env(IMAGE_TABLE)"
    exit 1
}

# --------------------------------------------------------------------------
# Macro labels
# --------------------------------------------------------------------------

# The viewer cuts instance names to the macro's width, so each macro gets a
# short label instead. The HEVC banks are too small for one and carry their
# index under a common title.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set hevc_top   -1
set hevc_x     0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^g_av1_bank\[(\d+)\]} $name -> index]} {
        set label "AV1 $index"
    } elseif {[regexp {^g_hevc_bank\[(\d+)\]} $name -> index]} {
        set label $index
        if {[$box yMax] > $hevc_top} {
            set hevc_top [$box yMax]
            set hevc_x   $x
        }
    } elseif {[regexp {^g_lane\[(\d+)\]} $name -> index]} {
        set label "overlay $index"
    } else {
        set label $name
    }
    gui::add_label $x $y $label center white 8
}
if {$hevc_top >= 0} {
    gui::add_label $hevc_x [expr {$hevc_top / double($dbu) + 2}] HEVC "bottom center" white 8
}

# --------------------------------------------------------------------------
# Key
# --------------------------------------------------------------------------

# Text keeps its size in pixels at any resolution, so the key below the die
# is laid out in pixels.
set pixel $::env(IMAGE_RESOLUTION)
set index 0
foreach {group highlight colour text} [concat $groups {none 0 "" "release 1.0 cells are not marked"}] {
    set x [expr {(6 + ($index / 4) * 300) * $pixel}]
    set y [expr {-(14 + ($index % 4) * 14) * $pixel}]
    if {$colour ne ""} {
        gui::add_label $x $y "\u25a0" "left center" $colour 8
    }
    gui::add_label [expr {$x + 16 * $pixel}] $y $text "left center" white 8
    incr index
}

# Without an area the offscreen window has no size yet and nothing is saved.
set die [$block getDieArea]
save_image -resolution $pixel \
    -area [list 0 [expr {-68 * $pixel}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(IMAGE_OUT)

png_note $::env(IMAGE_OUT) "eco/count/eco_image.tcl (openroad save_image)"
puts "eco_image.tcl: $count cells drawn"
exit
