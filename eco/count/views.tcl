# ==========================================================================
# views.tcl
# Release 1.1 views, delay arcs derated as at sign-off
# ==========================================================================

# flow/views.tcl writes every view of a corner, as for release 1.0. Its
# timing model carries the constraints' derates in the setup and hold arcs
# but not in the clock-to-output and clock tree arcs, which the model writer
# takes from underated delays. The writer is therefore wrapped: once it has
# written the model, the same session reads every output's arrival and the
# clock tree's insertion delay with the derates and without them, and
# derate_model.py scales each delay arc by that ratio at its pin.

set count_dir [file dirname [file normalize [info script]]]
set derated_models 0

# --------------------------------------------------------------------------
# Arrivals that the delay arcs stand for
# --------------------------------------------------------------------------

# An unreached pin reads NaN or infinity, which pass string is double.
proc is_time {value} {
    regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value
}

# Output arrivals by side and edge, and the earliest and latest clock
# arrival at each clock's registers, counted from the clock's own edge.
proc model_arrivals {} {
    set arrivals {}
    foreach port [get_ports -quiet [all_outputs]] {
        foreach side {max min} {
            foreach edge {rise fall} {
                set value [get_property $port arrival_${side}_$edge]
                if {[is_time $value]} {
                    dict set arrivals "delay [get_full_name $port] $side $edge" $value
                }
            }
        }
    }
    foreach clock [all_clocks] {
        set name      [get_full_name $clock]
        set port      [get_full_name [lindex [get_property $clock sources] 0]]
        set fall_edge [expr {[get_property $clock period] / 2.0}]
        set pins [all_registers -edge_triggered -clock_pins -clock $clock]
        foreach edge {rise fall} {
            set offset [expr {$edge eq "fall" ? $fall_edge : 0.0}]
            set early {}
            set late  {}
            foreach pin $pins {
                set value [get_property $pin arrival_min_$edge]
                if {[is_time $value]} { lappend early [expr {$value - $offset}] }
                set value [get_property $pin arrival_max_$edge]
                if {[is_time $value]} { lappend late [expr {$value - $offset}] }
            }
            if {![llength $early] || ![llength $late]} {
                error "views: no $edge arrival at the registers of $name"
            }
            dict set arrivals "tree $port min $edge" [tcl::mathfunc::min {*}$early]
            dict set arrivals "tree $port max $edge" [tcl::mathfunc::max {*}$late]
        }
    }
    return $arrivals
}

# --------------------------------------------------------------------------
# Model writer with derated delay arcs
# --------------------------------------------------------------------------

rename write_timing_model write_timing_model_underated

proc write_timing_model {args} {
    global out_dir corner count_dir derated_models
    write_timing_model_underated {*}$args
    set library [lindex $args end]

    # Without derates, then with the views' own derate lines read again;
    # the session must come back to exactly the derated arrivals.
    set derated [model_arrivals]
    unset_timing_derate
    set underated [model_arrivals]
    set sdc [open $out_dir/drawknife_views.sdc]
    set lines [lsearch -all -inline -regexp [split [read $sdc] \n] {^\s*set_timing_derate\s}]
    close $sdc
    if {![llength $lines]} {
        error "views: no set_timing_derate in $out_dir/drawknife_views.sdc"
    }
    foreach line $lines {
        eval $line
    }
    if {[model_arrivals] ne $derated} {
        error "views: arrivals differ after the derates were read again"
    }

    set table $out_dir/model_derates_$corner.tsv
    set file [open $table w]
    puts $file "kind\tpin\tside\tedge\tderated\tunderated"
    dict for {key value} $derated {
        if {![dict exists $underated $key]} {
            error "views: no underated arrival for $key"
        }
        puts $file [format "%s\t%.4f\t%.4f" [join $key \t] $value [dict get $underated $key]]
    }
    close $file
    puts [exec python3 $count_dir/derate_model.py $library $table]
    incr derated_models
}

source [file join $count_dir .. .. flow views.tcl]

if {$derated_models != 1} {
    error "views: $derated_models timing models derated, where one was written"
}
