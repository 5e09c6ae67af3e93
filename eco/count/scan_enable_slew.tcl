# ==========================================================================
# scan_enable_slew.tcl
# Slew and capacitance on the scan_en nets, with scan_en free
# ==========================================================================

# Sourced by layout.tcl once the ECO layout is extracted, with out_dir set
# and both modes read. Both modes hold scan_en by case analysis, which
# leaves its nets out of the electrical reports of the flow; sign-off holds
# them to the limits all the same. Here scan_en is free in shift mode, and
# every pin over its slew or capacitance limit is counted at each corner.

set_mode shift
unset_case_analysis [get_ports scan_en]
set file [open $out_dir/scan_enable.rpt w]
puts $file "scene      pins over (scan_en free in shift mode)"
foreach scene {shift_ss shift_ff} {
    report_check_types -scenes $scene -max_slew -max_capacitance -violators \
        > $out_dir/scan_enable_$scene.rpt
    # Every line must be a section title, a table head or a violator row,
    # so that a report of another form never reads as no pin over.
    set count 0
    set report [open $out_dir/scan_enable_$scene.rpt]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line]} {
            incr count
        } elseif {![regexp {^(\s*|max (slew|capacitance)|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} $line]} {
            close $report
            error "scan_enable_slew: unparsed line in $out_dir/scan_enable_$scene.rpt: $line"
        }
    }
    close $report
    puts $file [format "%-10s %d" $scene $count]
}
close $file
set_case_analysis 1 [get_ports scan_en]
set_mode func
