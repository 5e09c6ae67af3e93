# ==========================================================================
# report_paths.tcl
# Timing summary and worst paths by group, to the stage's reports
# ==========================================================================

set lane_regs    [get_cells -quiet {g_lane*.u_lane.*}]
set groups [list \
    "AV1 update loop" \
        [list -from [get_cells -quiet {g_lane*.u_lane.ur_*}] -to [get_cells -quiet {g_lane*.u_lane.ur_*}]] \
    "bank request to grant" \
        [list -from [get_cells -quiet {g_lane*.u_lane.i_* g_lane*.u_lane.u_fifo.*}] \
              -to [get_cells -quiet {g_*_bank*.u_arbiter.* g_*_bank*.u_bank.u_macro}]] \
    "request, grant, lane advance" \
        [list -from [get_cells -quiet {g_lane*.u_lane.i_*}] \
              -to [get_cells -quiet {g_lane*.u_lane.i_valid* g_lane*.u_lane.allocated* g_lane*.u_lane.r_* g_lane*.u_lane.u_fifo.* g_lane*.u_lane.u_*_gate.u_cell}]] \
    "macro read to lane register" \
        [list -from [get_cells -quiet {g_*_bank*.u_bank.u_macro g_lane*.u_lane.u_overlay.u_macro}] -to $lane_regs] \
    "tag compare to issue register" \
        [list -from [get_cells -quiet {g_lane*.u_lane.u_fifo.* g_lane*.u_lane.u_tags.*}] \
              -to [get_cells -quiet {g_lane*.u_lane.i_*}]] \
    "issue register to overlay address" \
        [list -to [get_pins -quiet {g_lane*.u_lane.u_overlay.u_macro/addr_in*}]] \
    "input ports" [list -from [get_ports {desc_* res_* load_* paddr* psel penable pwrite pwdata*}]] \
    "output ports" [list -to [all_outputs]] \
]

set timing [open $out_dir/timing.rpt w]
puts $timing [format "%-36s %9.1f ps" "worst slack (setup)" [sta::worst_slack -max]]
puts $timing [format "%-36s %9.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $timing [format "%-36s %9.1f ps" "worst slack (hold)" [sta::worst_slack -min]]
puts $timing ""

set detail [open $out_dir/paths_by_group.rpt w]
close $detail
foreach {label options} $groups {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
    if {![llength $paths]} {
        puts $timing [format "%-36s %9s" $label "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $timing [format "%-36s %9.1f ps  %s -> %s" $label \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    set detail [open $out_dir/paths_by_group.rpt a]
    puts $detail "== $label"
    close $detail
    report_checks -path_delay max -group_path_count 1 {*}$options -fields {cap slew fanout} -digits 1 \
        >> $out_dir/paths_by_group.rpt
}
close $timing

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt
report_design_area > $out_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
