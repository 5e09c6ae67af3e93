# ==========================================================================
# port_timing.tcl
# Port slack flat or through the derated models
# ==========================================================================

# flow/port_timing.tcl as it stands, but for its model session: the release
# 1.1 models carry the block's derates in every arc, so each derate that
# it sets for the SoC is followed by a derate of 1.0 on the block's own
# cell, as the integration notes ask of an SoC.

rename set_timing_derate set_timing_derate_design

proc set_timing_derate {args} {
    set_timing_derate_design {*}$args
    if {$::env(PORT_TIMING) ne "model" || "-cell_delay" ni $args || [llength $args] != 3} return
    set block [get_lib_cells -quiet */drawknife]
    if {![llength $block]} {
        error "port_timing: no drawknife cell to keep underated"
    }
    set_timing_derate_design [lindex $args 0] -cell_delay 1.0 $block
}

source [file join [file dirname [file normalize [info script]]] .. .. flow port_timing.tcl]

# --------------------------------------------------------------------------
# Worst slack of each port
# --------------------------------------------------------------------------

# One line a port and check, so that flat and model timing can be compared
# port by port: the group's worst port need not be the same in both.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set file [open $out_dir/${source}_${corner}_ports.rpt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set option [dict get {input -from output -to} $direction]
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay $option $port -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
        }
        if {$worst ne ""} {
            puts $file [format "%s %s %.2f %.2f" $name $check \
                [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst check_crpr]]]
        }
    }
}
close $file
