# ==========================================================================
# lockup_open.tcl
# deliberate test bug: scan chain 0 cut at its lockup latch
# ==========================================================================

# The D pin of scan_lockup_0 is taken off the last pclk flop of chain 0 in
# the final database, so nothing reaches the clk flops behind the latch.
# make check-scan must fail on chain 0. The path is relative, so that only
# the copy of the build is changed; LOCKUP_DB names another layout.

set_thread_count 4

set database build/eco/drawknife.odb
if {[info exists ::env(LOCKUP_DB)]} {
    set database $::env(LOCKUP_DB)
}
read_db $database

set latch [[ord::get_db_block] findInst scan_lockup_0]
if {$latch eq "NULL"} {
    error "no scan_lockup_0 in $database"
}
set pin [$latch findITerm D]
if {[$pin getNet] eq "NULL"} {
    error "scan_lockup_0/D is open already"
}
puts "lockup_open: scan_lockup_0/D taken off net [[$pin getNet] getName]"
$pin disconnect

write_db $database
