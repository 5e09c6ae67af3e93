# ==========================================================================
# loop_setup.tcl
# Design, parasitics and loop paths for the loop checks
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
# Functional constraints, in two parts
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
    if {$text ne ""} {
        error "check-loop: $path ends inside the command of line $first"
    }
    if {![llength $commands]} {
        error "check-loop: no commands in $path"
    }
    return $commands
}

proc command_name {text} { lindex [split $text] 0 }

# Path exceptions and disabled arcs go into a file of their own, so the loop
# can be timed without them.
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

# The update register holds the word, its precomputed rate, and the index,
# parity and valid bit that select it as the next source. The X stage (x_*)
# feeds it, and its paths into the update register are held like the loop.
proc registers {lane {prefix ur}} { get_cells -quiet "g_lane?$lane?.u_lane.${prefix}_*" }
proc inputs    {lane} { get_pins -quiet "g_lane?$lane?.u_lane.ur_*/D" }

# {endpoint {slack required check clock capture period latency crpr setup
# start end}} for every update register input that a register of the
# prefix reaches. Paths are read at once, because the next search frees them.
proc loop_paths {lane {prefix ur}} {
    if {![llength [registers $lane $prefix]] || ![llength [inputs $lane]]} { return {} }
    set found {}
    foreach path [find_timing_paths -path_delay max -from [registers $lane $prefix] -to [inputs $lane] \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set check [expr {[$path is_check] && ![$path is_path_delay] ? [$path check_role] : "other"}]
        set clock [$path target_clk]
        dict set found [get_full_name [$path pin]] [list [$path slack] [$path required] $check \
            [get_name $clock] [$path target_clk_time] [$clock period] [$path target_clk_delay] \
            [$path check_crpr] [$path margin] [$path startpoint] [$path pin]]
    }
    return $found
}
