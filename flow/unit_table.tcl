# ==========================================================================
# unit_table.tcl
# Cells and macros of a layout with their units
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

source $flow_dir/units.tcl

# One line a shape in database units: kind, name or unit, corners. Fillers
# and taps are left out, and a cell that no unit claims is marked "-".
set table [open $::env(IMAGE_TABLE) w]
set die   [$block getDieArea]
puts $table "units - [$block getDefUnits]"
puts $table "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$master isBlock]} {
        puts $table "macro [string map {\\ ""} [$inst getName]] $corners"
    } elseif {[info exists unit($inst)]} {
        puts $table "cell $unit($inst) $corners"
    } else {
        puts $table "cell - $corners"
    }
}
close $table
exit
