# ==========================================================================
# report_routing.tcl
# Router violations, antennas, unrouted nets and wire length
# ==========================================================================

set block [ord::get_db_block]

# The router writes its report on every route, a clean one included, and
# the ECO stages copy it when they do not route. A missing report or a line
# that is not one of the router's three forms stops the stage, so that an
# unread count never reads as zero.
if {![file readable $out_dir/drc.rpt]} {
    error "report_routing: no readable router report $out_dir/drc.rpt"
}
set markers 0
set boxes   0
set file [open $out_dir/drc.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*violation type: } $line]} {
        incr markers
    } elseif {[regexp {^\s*bbox = \( *[-0-9.e]+, *[-0-9.e]+ *\) - \( *[-0-9.e]+, *[-0-9.e]+ *\) on Layer \S+\s*$} $line]} {
        incr boxes
    } elseif {![regexp {^\s*srcs:} $line] && [string trim $line] ne ""} {
        close $file
        error "report_routing: unparsed line in $out_dir/drc.rpt: $line"
    }
}
close $file
if {$boxes != $markers} {
    error "report_routing: $markers violations but $boxes boxes in $out_dir/drc.rpt"
}

set unrouted {}
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr wire_length [[$net getWire] getLength]
    }
}

set fillers 0
set cells   0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER"} {
        incr fillers
    } elseif {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
        incr cells
    }
}

set file [open $out_dir/routing.rpt w]
puts $file [format "%-28s %d" "router violations"  $markers]
puts $file [format "%-28s %d" "antenna violations" $antennas]
puts $file [format "%-28s %d" "unrouted nets"      [llength $unrouted]]
puts $file [format "%-28s %.0f um" "signal wire length" [expr {$wire_length / double([$block getDefUnits])}]]
puts $file [format "%-28s %d" "cells"              $cells]
puts $file [format "%-28s %d" "fillers"            $fillers]
foreach name [lrange $unrouted 0 19] {
    puts $file "unrouted: $name"
}
close $file
