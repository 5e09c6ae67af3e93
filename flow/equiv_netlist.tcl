# ==========================================================================
# equiv_netlist.tcl
# Final netlist without scan outputs and physical cells
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(FLOW_IN)/drawknife.odb

# The scan outputs are taken off, as they are off the reference: with
# scan_en held low they only repeat a constant.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_OUT)
