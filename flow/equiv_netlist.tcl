# ==========================================================================
# equiv_netlist.tcl
# Netlist for the equivalence check, scan outputs taken off
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Either a layout's database or the synthesized netlist
if {[info exists ::env(FLOW_NETLIST)]} {
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty $lib
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design drawknife
} else {
    read_db $::env(FLOW_IN)/drawknife.odb
}

# The scan outputs are taken off, as they are off the reference: with
# scan_en held low they only repeat a constant.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_OUT)
