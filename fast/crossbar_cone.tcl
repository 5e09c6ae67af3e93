# ==========================================================================
# crossbar_cone.tcl
# Cells between the bank macros' read data and the first registers
# ==========================================================================

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

set crossbar_cells {}
array set in_cone {}
set frontier {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match *u_overlay* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[info exists in_cone($inst)] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
            set in_cone($inst) 1
            lappend crossbar_cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set frontier $next
}
puts "Crossbar: [llength $crossbar_cells] cells between the bank macros and the first registers"
