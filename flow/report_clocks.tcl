# ==========================================================================
# report_clocks.tcl
# Insertion delay, skew and clock slew at register pins by scene
# ==========================================================================

# Arrival of the rising edge at each register clock pin, midway between
# early and late, as the port budgets take it.
proc rise_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

set file [open $out_dir/clocks.rpt w]
puts $file [format "%-6s %-6s %7s %9s %9s %9s %9s %9s %9s" \
    clock scene sinks "min ps" "mean ps" "max ps" "spread" "macro min" "macro max"]

foreach clock {clk pclk} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach scene {ss ff} {
        set arrivals {}
        set macro_arrivals {}
        foreach pin $pins {
            set time [rise_arrival $pin $clock $scene]
            if {$time eq ""} continue
            if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
                lappend macro_arrivals $time
            } else {
                lappend arrivals $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set macro_low  [expr {[llength $macro_arrivals] ? [tcl::mathfunc::min {*}$macro_arrivals] : 0.0}]
        set macro_high [expr {[llength $macro_arrivals] ? [tcl::mathfunc::max {*}$macro_arrivals] : 0.0}]
        puts $file [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
            $clock $scene [llength $arrivals] $low $mean $high [expr {$high - $low}] $macro_low $macro_high]
    }
}

# Slew is the worst over the loaded corners, which is SS.
set slew 0.0
set worst ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set value [get_property $pin slew_max]
    if {$value > $slew} {
        set slew $value
        set worst [get_full_name $pin]
    }
}
puts $file [format "\nclock slew at register pins (SS) %.1f ps at %s\n" $slew $worst]
close $file

foreach scene {ss ff} {
    report_clock_skew -scenes $scene -digits 1 >> $out_dir/clocks.rpt
}
report_clock_latency -digits 1 >> $out_dir/clocks.rpt
