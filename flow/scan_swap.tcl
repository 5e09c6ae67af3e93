# ==========================================================================
# scan_swap.tcl
# Swaps every flop for its scan twin, names and nets kept
# ==========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base vt]} continue
    if {![dict exists $scan_swap $base]} continue
    set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    # The swap can't keep the master in place (the twin has two more pins),
    # so the flop is made anew under the same name.
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend unswapped [$inst getName]
    }
}
if {[llength $unswapped]} {
    error "[llength $unswapped] flops or latches have no scan twin, such as [lindex $unswapped 0]"
}
puts "Scan swap: $swapped flops now scan flops"
