# ==========================================================================
# pre_layers.tcl
# Run 015: sourced by runs/global_route_trial.tcl before the global route
# ==========================================================================
#
# Routing layers M4 to M7 for every net at a bank's read or write pins, and
# wide late nets in the repair on global routes.

set nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match rd_out* $pin] || [string match wd_in* $pin]} {
            set_net_routing -layers M4-M7 [get_nets [$net getName]]
            incr nets
        }
    }
}
puts "Trial: routing layers M4-M7 on $nets nets"
set_opt_config -wide_late_nets 2
