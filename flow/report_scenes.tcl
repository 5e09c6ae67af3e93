# ==========================================================================
# report_scenes.tcl
# Setup and hold slack of each mode and corner
# ==========================================================================

set file [open $out_dir/scenes.rpt w]
puts $file [format "%-10s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {ss ff shift_ss shift_ff} {
    puts $file [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $file

foreach scene {ss ff shift_ss shift_ff} {
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
        > $out_dir/electrical_$scene.rpt
}
