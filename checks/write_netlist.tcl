# ==========================================================================
# write_netlist.tcl
# Netlist of a layout database for simulation
# ==========================================================================

set_thread_count 4

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
