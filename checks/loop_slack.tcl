# ==========================================================================
# loop_slack.tcl
# AV1 update loop timed as a plain single-cycle path
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set_thread_count 4

set stage    $::env(LOOP_STAGE)
set out_dir  $::env(LOOP_OUT)
set func_sdc [file normalize $::env(LOOP_SDC)]
set lanes    4

set failures 0
proc fail {text} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "FAIL: $text"
    }
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# --------------------------------------------------------------------------
# Exceptions in the constraints
# --------------------------------------------------------------------------

set path_commands  {set_false_path set_multicycle_path set_max_delay set_min_delay}
set other_commands {set_disable_timing set_case_analysis}

# Splits an SDC into whole commands, each with its first line number.
proc sdc_commands {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set commands {}
    set text ""
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            if {[regexp {^\s*(#|$)} $line]} continue
            set first $number
        }
        append text $line \n
        if {[info complete $text] && ![regexp {\\\n$} $text]} {
            lappend commands [list $first [string trim $text]]
            set text ""
        }
    }
    return $commands
}

proc command_name {text} { lindex [split $text] 0 }

puts "Exceptions and case analysis in the constraints"
foreach path [lsort -unique [concat [glob $project_dir/constraints/*.sdc] [list $func_sdc]]] {
    foreach item [sdc_commands $path] {
        lassign $item line text
        if {[command_name $text] in [concat $path_commands $other_commands]} {
            puts [format "  %-22s %s" [file tail $path]:$line [regsub -all {\s*\\\n\s*} $text " "]]
        }
    }
}
puts ""

# The path exceptions and disabled arcs are held back, so the loop is timed
# first without them.
set plain_sdc      $out_dir/func_plain.sdc
set exceptions_sdc $out_dir/func_exceptions.sdc
set plain      [open $plain_sdc w]
set exceptions [open $exceptions_sdc w]
set path_exceptions {}
set probed {}
foreach item [sdc_commands $func_sdc] {
    set text [lindex $item 1]
    set name [command_name $text]
    if {$name in $path_commands} {
        lappend path_exceptions $text
    }
    if {$name in $other_commands} {
        lappend probed $text
    }
    if {$name in $path_commands || $name eq "set_disable_timing"} {
        puts $exceptions $text
    } else {
        puts $plain $text
    }
}
close $plain
close $exceptions

# --------------------------------------------------------------------------
# Design, SS libraries and parasitics
# --------------------------------------------------------------------------

read_db $::env(LOOP_DB)
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_sdc $plain_sdc

if {$stage in {place cts}} {
    source $flow_dir/rc.tcl
    estimate_parasitics -placement
    puts "Note: no routed database yet, so the $stage database is timed with"
    puts "parasitics estimated from placement."
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/drawknife.spef
    read_spef $out_dir/drawknife.spef
    puts "Parasitics: extracted from the routed wires"
}
if {$stage eq "place"} {
    puts "Clocks: ideal, no tree yet"
} else {
    set_propagated_clock [all_clocks]
    puts "Clocks: propagated through the tree"
}
puts ""

# --------------------------------------------------------------------------
# Loop paths, one per endpoint
# --------------------------------------------------------------------------

proc registers {lane} { get_cells -quiet "g_lane?$lane?.u_lane.ur_word*" }
proc inputs    {lane} { get_pins -quiet "g_lane?$lane?.u_lane.ur_word*/D" }

# {endpoint {slack required check clock capture period latency crpr setup
# start end}} for every update register input that an update register
# reaches. Paths are read at once, because the next search frees them.
proc loop_paths {lane} {
    if {![llength [registers $lane]] || ![llength [inputs $lane]]} { return {} }
    set found {}
    foreach path [find_timing_paths -path_delay max -from [registers $lane] -to [inputs $lane] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set check [expr {[$path is_check] && ![$path is_path_delay] ? [$path check_role] : "other"}]
        set clock [$path target_clk]
        dict set found [get_full_name [$path pin]] [list [$path slack] [$path required] $check \
            [get_name $clock] [$path target_clk_time] [$clock period] [$path target_clk_delay] \
            [$path check_crpr] [$path margin] [$path startpoint] [$path pin]]
    }
    return $found
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set without($lane) [loop_paths $lane]
}

# --------------------------------------------------------------------------
# Case analysis and disabled arcs off the loop
# --------------------------------------------------------------------------

# Every pin on a path from an update register to an update register input,
# traced through all arcs so that no constant or disabled arc hides one
set sources {}
set sinks   {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend sources {*}[get_pins -quiet "g_lane?$lane?.u_lane.ur_word*/QN"]
    lappend sinks {*}[inputs $lane]
}
set cone [dict create]
set cone_cells [dict create]
set cone_masters [dict create]
set reached [dict create]
foreach pin [get_fanout -from $sources -flat -trace_arcs all] {
    dict set reached [get_full_name $pin] 1
}
foreach pin [get_fanin -to $sinks -flat -trace_arcs all] {
    if {[dict exists $reached [get_full_name $pin]]} {
        dict set cone [get_full_name $pin] 1
        dict set cone_cells [get_full_name [$pin instance]] 1
        dict set cone_masters [get_name [[$pin instance] liberty_cell]] 1
    }
}
puts "Loop cone: [dict size $cone] pins in [dict size $cone_cells] cells"

namespace eval probe {
    proc set_case_analysis {value objects} {
        foreach object $objects {
            set hits 0
            foreach pin [get_fanout -from $object -flat -trace_arcs all] {
                incr hits [dict exists $::cone [get_full_name $pin]]
            }
            if {$hits} {
                fail "set_case_analysis $value on [get_full_name $object] reaches $hits pins of the loop"
            }
        }
    }
    proc set_disable_timing {args} {
        set objects {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            if {[lindex $args $index] in {-from -to}} {
                incr index
            } else {
                lappend objects {*}[lindex $args $index]
            }
        }
        foreach object $objects {
            set name [get_name $object]
            switch [sta::object_type $object] {
                Pin         { set hit [dict exists $::cone [get_full_name $object]] }
                Instance    { set hit [dict exists $::cone_cells [get_full_name $object]] }
                LibertyCell { set hit [dict exists $::cone_masters $name] }
                default     { set hit 0 }
            }
            if {$hit} {
                fail "set_disable_timing on $name disables arcs of the loop"
            }
        }
    }
}
foreach text $probed {
    namespace eval probe $text
}

# --------------------------------------------------------------------------
# Path exceptions off the loop
# --------------------------------------------------------------------------

# Each path exception is set once more as a max_delay of 0 over its own
# -from, -through and -to. Any loop path it matches then becomes the worst
# at its endpoint, even where the exception itself would only relax a path
# that is not the worst.
proc path_objects {words} {
    set kept {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            incr index
            lappend kept $word [lindex $words $index]
        } elseif {$word eq "-comment"} {
            incr index
        }
    }
    return $kept
}

set markers {}
namespace eval marker {
    foreach command $::path_commands {
        proc $command {args} {
            set objects [path_objects $args]
            if {![llength $objects]} {
                fail "[lindex [info level 0] 0] $args names no path, so it covers the loop"
                return
            }
            ::set_max_delay 0 {*}$objects
            lappend ::markers $objects
        }
    }
}
foreach text $path_exceptions {
    namespace eval marker $text
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    dict for {endpoint timing} [loop_paths $lane] {
        if {[lindex $timing 2] ne "setup"} {
            fail "lane $lane: a path exception matches a loop path to $endpoint"
        }
    }
}
foreach objects $markers {
    unset_path_exceptions {*}$objects
}

# --------------------------------------------------------------------------
# Timed with every exception
# --------------------------------------------------------------------------

read_sdc $exceptions_sdc

puts ""
puts [format "%-5s %9s %8s %9s %6s %8s %12s  %s" lane endpoints slack required edge latency uncertainty "worst path"]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set with [loop_paths $lane]
    if {![dict size $with]} {
        fail "lane $lane: no path from g_lane\[$lane\].u_lane.ur_word* to its own D pins"
        continue
    }

    set worst ""
    dict for {endpoint timing} $with {
        lassign $timing slack required check clock capture period
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst $timing }

        if {$check ne "setup"} {
            fail "lane $lane: $endpoint is not a plain setup check"
        }
        if {$clock ne "clk" || abs($capture - $period) > 1e-15} {
            fail "lane $lane: $endpoint is captured by $clock at [ps $capture] ps, not one clk period on"
        }
        lassign [dict get $without($lane) $endpoint] plain_slack plain_required
        if {abs($slack - $plain_slack) > 1e-15 || abs($required - $plain_required) > 1e-15} {
            fail "lane $lane: an exception moves $endpoint from [ps $plain_slack] to [ps $slack] ps slack"
        }
    }
    dict for {endpoint timing} $without($lane) {
        if {![dict exists $with $endpoint]} {
            fail "lane $lane: an exception removes $endpoint"
        }
    }

    # Required time is the capture edge plus its latency and pessimism
    # removal, less setup time and uncertainty.
    lassign $worst slack required check clock capture period latency crpr setup start end
    set uncertainty [expr {$capture + $latency + $crpr - $setup - $required}]
    puts [format "%-5d %9d %8s %9s %6s %8s %12s  %s -> %s" $lane [dict size $with] [ps $slack] [ps $required] \
        [ps $capture] [ps $latency] [ps $uncertainty] [get_full_name $start] [get_full_name $end]]
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -digits 1 \
        > $out_dir/lane$lane.rpt
}
puts ""
puts "[llength $path_exceptions] path exceptions, [llength $probed] case analysis and disable commands\
      in [file tail $func_sdc] were checked against the loop"

if {$failures} {
    puts "check-loop: $failures failures"
    exit 1
}
puts "check-loop: every lane's update loop is a single-cycle setup path that no exception covers"
exit 0
