# ==========================================================================
# lef_supplies.tcl
# Supply pins on the M8 and M9 straps of the abstract
# ==========================================================================

# write_abstract_lef gives VDD and VSS pins on the grid's pin layer alone and
# blocks every layer, M8 and M9 included, over the whole die. The SoC grid
# connects on both mesh layers, so the abstract is rewritten with every M8
# and M9 strap as a supply pin, and with obstructions on M1 to M7 only.

set supply_layers     {M8 M9}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

# --------------------------------------------------------------------------
# Straps of the final grid
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set supply_pins {}
foreach net {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} continue
            dict lappend rects $layer [list \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    lappend supply_pins "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
        if {![dict exists $rects $layer]} {
            error "lef_supplies: no $layer strap on $net"
        }
        set straps [lsort -real -index 1 [lsort -real -index 0 [dict get $rects $layer]]]
        lappend supply_pins "      LAYER $layer ;"
        foreach rect $straps {
            lappend supply_pins [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
        }
        puts "lef_supplies: $net [llength $straps] straps on $layer"
    }
    lappend supply_pins "    END" "  END $net"
}

# --------------------------------------------------------------------------
# Rewrite the abstract
# --------------------------------------------------------------------------

set file [open $abstract_lef]
set lines [split [read $file] \n]
close $file

set kept      {}
set skip_pin  ""
set in_obs    0
set keep_obs  0
set dropped   {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$skip_pin ne ""} {
        if {$words eq [list END $skip_pin]} { set skip_pin "" }
        continue
    }
    if {[lindex $words 0] eq "PIN" && [lindex $words 1] in {VDD VSS}} {
        set skip_pin [lindex $words 1]
        continue
    }
    if {$words eq "OBS"} {
        lappend kept {*}$supply_pins
        set supply_pins {}
        set in_obs 1
        lappend kept $line
        continue
    }
    if {$in_obs} {
        if {$words eq "END"} {
            set in_obs 0
        } elseif {[lindex $words 0] eq "LAYER"} {
            set keep_obs [expr {[lindex $words 1] in $obstructed_layers}]
            if {!$keep_obs} { lappend dropped [lindex $words 1] }
        }
        if {$in_obs && !$keep_obs} continue
    }
    lappend kept $line
}
if {[llength $supply_pins]} {
    error "lef_supplies: no OBS section in $abstract_lef"
}
puts "lef_supplies: obstructions left out on [join $dropped {, }]"

set file [open $out_dir/drawknife.lef w]
puts -nonewline $file [join $kept \n]
close $file
file delete $abstract_lef
