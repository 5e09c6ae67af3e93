# ==========================================================================
# loop_slack.tcl
# AV1 update loop timed as a plain single-cycle path
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] loop_setup.tcl]

# --------------------------------------------------------------------------
# Timed without and with the exceptions
# --------------------------------------------------------------------------

foreach prefix {ur x} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set without($prefix,$lane) [loop_paths $lane $prefix]
    }
}

read_sdc $exceptions_sdc

# Cells on a path between its two registers, buffers and inverters
# included, counted back from the capture pin to the launching register.
proc path_cells {start end} {
    set path_end [lindex [find_timing_paths -path_delay max -from $start -to $end] 0]
    if {$path_end eq ""} { return -1 }
    set first [get_full_name [$start instance]]
    set cells {}
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        set cell [get_full_name [$pin instance]]
        if {$cell eq $first} { return [llength $cells] }
        if {$cell ni $cells} { lappend cells $cell }
    }
    return -1
}

# The loop (ur) comes first, then the X stage into the update register (x).
array set path_name {ur ""                       x "the X-stage path to "}
array set no_path   {ur "to its own D pins"      x "to the update register"}
array set late      {ur "the update loop misses" x "the X-stage paths into the update register miss"}
array set report    {ur lane                     x xstage}
array set title     {ur ""                       x "X stage into the update register"}

foreach prefix {ur x} {
    if {$title($prefix) ne ""} {
        puts $title($prefix)
    }
    puts [format "%-5s %9s %8s %9s %6s %8s %12s %6s  %s" lane endpoints slack required edge latency uncertainty cells "worst path"]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set with [loop_paths $lane $prefix]
        if {![dict size $with]} {
            fail "lane $lane: no path from g_lane\[$lane\].u_lane.${prefix}_* $no_path($prefix)"
            continue
        }

        set worst ""
        dict for {endpoint timing} $with {
            lassign $timing slack required check clock capture period
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst $timing }

            set path $path_name($prefix)$endpoint
            if {$check ne "setup"} {
                fail "lane $lane: $path is not a plain setup check"
            }
            if {$clock ne "clk" || abs($capture - $period) > 1e-15} {
                fail "lane $lane: $path is captured by $clock at [ps $capture] ps, not one clk period on"
            }
            lassign [dict get $without($prefix,$lane) $endpoint] plain_slack plain_required
            if {abs($slack - $plain_slack) > 1e-15 || abs($required - $plain_required) > 1e-15} {
                fail "lane $lane: an exception moves $path from [ps $plain_slack] to [ps $slack] ps slack"
            }
        }
        dict for {endpoint timing} $without($prefix,$lane) {
            if {![dict exists $with $endpoint]} {
                fail "lane $lane: an exception removes $path_name($prefix)$endpoint"
            }
        }

        # Required time is the capture edge plus its latency and pessimism
        # removal, less setup time and uncertainty.
        lassign $worst slack required check clock capture period latency crpr setup start end
        if {$slack < 0.0} {
            fail "lane $lane: $late($prefix) setup by [ps [expr {-$slack}]] ps"
        }
        set uncertainty [expr {$capture + $latency + $crpr - $setup - $required}]
        set cells [path_cells $start $end]
        if {$cells < 0} {
            fail "lane $lane: the cells of the worst path from [get_full_name $start] could not be counted"
        }
        puts [format "%-5d %9d %8s %9s %6s %8s %12s %6d  %s -> %s" $lane [dict size $with] [ps $slack] [ps $required] \
            [ps $capture] [ps $latency] [ps $uncertainty] $cells [get_full_name $start] [get_full_name $end]]
        report_checks -path_delay max -from $start -to $end -format full_clock_expanded -digits 1 \
            > $out_dir/$report($prefix)$lane.rpt
    }
    puts ""
}

if {$failures} {
    puts "check-loop: $failures failures"
    exit 1
}
puts "check-loop: every lane's X-stage paths into the update register are single-cycle setup paths with positive slack, timed alike with and without the exceptions"
puts "check-loop: every lane's update loop is a single-cycle setup path with positive slack, timed alike with and without the exceptions"
exit 0
