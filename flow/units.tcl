# ==========================================================================
# units.tcl
# Unit of every placed cell, by name or by its neighbours
# ==========================================================================

set block [ord::get_db_block]
set unit_net_limit 24

# Registers, clock gates and macros carry their unit in their names. The
# logic between them has made-up names and takes the unit that most of its
# neighbours on small nets have.
array set unit {}
set free {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
        set unit($inst) lane$lane
    } elseif {[regexp {^(u_[a-z_]+|g_[a-z0-9_]+)} $name -> owner]} {
        set unit($inst) $owner
    } else {
        lappend free $inst
    }
}

array set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $unit_net_limit} continue
    set insts [lmap iterm $iterms {$iterm getInst}]
    foreach inst $insts {
        lappend neighbours($inst) {*}$insts
    }
}

for {set round 0} {$round < 10} {incr round} {
    set changed 0
    foreach inst $free {
        if {![info exists neighbours($inst)]} continue
        set votes {}
        foreach other $neighbours($inst) {
            if {$other ne $inst && [info exists unit($other)]} { dict incr votes $unit($other) }
        }
        if {![dict size $votes]} continue
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        if {![info exists unit($inst)] || $unit($inst) ne $best} {
            set unit($inst) $best
            incr changed
        }
    }
    if {!$changed} break
}
