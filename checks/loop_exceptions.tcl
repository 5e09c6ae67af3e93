# ==========================================================================
# loop_exceptions.tcl
# No exception, constant or disabled arc on the loop
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] loop_setup.tcl]

# --------------------------------------------------------------------------
# Listing
# --------------------------------------------------------------------------

puts "Exceptions and case analysis in the constraints"
set counts {}
foreach path [lsort -unique [concat [glob $project_dir/constraints/*.sdc] [list $func_sdc]]] {
    set listed_paths 0
    set listed_others 0
    foreach item [sdc_commands $path] {
        lassign $item line text
        set name [command_name $text]
        if {$name in [concat $path_commands $other_commands]} {
            puts [format "  %-22s %s" [file tail $path]:$line [regsub -all {\s*\\\n\s*} $text " "]]
        }
        if {$name in $path_commands}  { incr listed_paths }
        if {$name in $other_commands} { incr listed_others }
    }
    lappend counts [format "  %-22s %3d path exceptions, %3d case analysis and disable commands%s" \
        [file tail $path] $listed_paths $listed_others [expr {$path eq $func_sdc ? ", matched against the loop" : ""}]]
}
puts ""
puts [join $counts \n]
puts ""

# --------------------------------------------------------------------------
# Loop cone
# --------------------------------------------------------------------------

# Every pin on a path from an update register to an update register input,
# traced through all arcs so that no constant or disabled arc hides one.
# The X stage's paths into the update register form a cone of their own.
proc cone_of {sources sinks} {
    set pins [dict create]
    set cells [dict create]
    set masters [dict create]
    set reached [dict create]
    foreach pin [get_fanout -from $sources -flat -trace_arcs all] {
        dict set reached [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to $sinks -flat -trace_arcs all] {
        if {[dict exists $reached [get_full_name $pin]]} {
            dict set pins [get_full_name $pin] 1
            dict set cells [get_full_name [$pin instance]] 1
            dict set masters [get_name [[$pin instance] liberty_cell]] 1
        }
    }
    return [list $pins $cells $masters]
}

set sources   {}
set x_sources {}
set sinks     {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend sources {*}[get_pins -quiet "g_lane?$lane?.u_lane.ur_*/QN"]
    lappend x_sources {*}[get_pins -quiet "g_lane?$lane?.u_lane.x_*/QN"]
    lappend sinks {*}[inputs $lane]
}
if {![llength $sources] || ![llength $sinks]} {
    fail "no update register g_lane*.u_lane.ur_* to trace the loop from"
}
lassign [cone_of $sources $sinks] cone cone_cells cone_masters
puts "Loop cone: [dict size $cone] pins in [dict size $cone_cells] cells"
if {![dict size $cone]} {
    fail "the loop cone holds no pin"
}
if {![llength $x_sources]} {
    fail "no X-stage register output g_lane*.u_lane.x_*/QN"
}
lassign [cone_of $x_sources $sinks] x_cone x_cone_cells x_cone_masters
puts "X-stage cone: [dict size $x_cone] pins in [dict size $x_cone_cells] cells"
if {![dict size $x_cone]} {
    fail "the X-stage cone holds no pin"
}

# --------------------------------------------------------------------------
# Case analysis and disabled arcs off the loop
# --------------------------------------------------------------------------

# A constant must reach no pin of the cone, and no disabled arc may belong
# to a cell of it.
namespace eval probe {
    proc set_case_analysis {value objects} {
        foreach object $objects {
            set hits 0
            set x_hits 0
            foreach pin [get_fanout -from $object -flat -trace_arcs all] {
                incr hits [dict exists $::cone [get_full_name $pin]]
                incr x_hits [dict exists $::x_cone [get_full_name $pin]]
            }
            if {$hits} {
                fail "set_case_analysis $value on [get_full_name $object] reaches $hits pins of the loop"
            }
            if {$x_hits} {
                fail "set_case_analysis $value on [get_full_name $object] reaches $x_hits pins of the X-stage paths into the update register"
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
        # A port lies on no path between two registers, so it can't touch
        # either cone; any other kind of object stops the check.
        foreach object $objects {
            set name [get_name $object]
            foreach {prefix what} {"" "the loop" x_ "the X-stage paths into the update register"} {
                switch [sta::object_type $object] {
                    Pin         { set hit [dict exists [set ::${prefix}cone] [get_full_name $object]] }
                    Instance    { set hit [dict exists [set ::${prefix}cone_cells] [get_full_name $object]] }
                    LibertyCell { set hit [dict exists [set ::${prefix}cone_masters] $name] }
                    Port        { set hit 0 }
                    default {
                        fail "set_disable_timing on $name: a [sta::object_type $object] can't be matched against $what"
                        set hit 0
                    }
                }
                if {$hit} {
                    fail "set_disable_timing on $name disables arcs of $what"
                }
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

namespace eval marker {
    foreach command $::path_commands {
        proc $command {args} {
            set objects [path_objects $args]
            if {![llength $objects]} {
                fail "[lindex [info level 0] 0] $args names no path, so it covers the loop"
                return
            }
            ::set_max_delay 0 {*}$objects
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
    dict for {endpoint timing} [loop_paths $lane x] {
        if {[lindex $timing 2] ne "setup"} {
            fail "lane $lane: a path exception matches an X-stage path to $endpoint"
        }
    }
}

puts ""
puts "[llength $path_exceptions] path exceptions and [llength $probed] case analysis and disable commands\
      in [file tail $func_sdc] were checked against the loop"
if {$failures} {
    puts "check-loop: $failures failures"
    exit 1
}
puts "check-loop: no exception, case analysis or disabled arc reaches the X-stage paths into the update register"
puts "check-loop: no exception, case analysis or disabled arc reaches the update loop"
exit 0
