# ==========================================================================
# port_timing.tcl
# Read-back of the grade's views against its flat layout
# ==========================================================================
#
# Release 1.1's read-back (eco/count/port_timing.tcl over
# flow/port_timing.tcl) with the grade's functional constraints and clock
# period in place of release 1.0's, as fast/views.tcl writes the views.

set fast_timing_dir [file dirname [file normalize [info script]]]
source [file join $fast_timing_dir .. flow settings.tcl]
set release_func_sdc [file normalize $func_sdc]
source $fast_timing_dir/settings.tcl
set grade_func_sdc [file normalize $func_sdc]

rename read_sdc release_read_sdc
proc read_sdc {args} {
    if {[file normalize [lindex $args end]] eq $::release_func_sdc} {
        lset args end $::grade_func_sdc
        puts "port_timing: func mode reads $::grade_func_sdc"
    }
    release_read_sdc {*}$args
}

# The model session writes release 1.0's clk period (680 ps) and reset
# bound into its own constraints; the grade's is 625 ps.
set release_period 680
set grade_period   625
rename create_clock release_create_clock
proc create_clock {args} {
    set index [lsearch -exact $args -period]
    if {$index >= 0 && [lindex $args $index+1] == $::release_period} {
        lset args $index+1 $::grade_period
    }
    release_create_clock {*}$args
}
rename set_max_delay release_set_max_delay
proc set_max_delay {args} {
    if {[lindex $args 0] == $::release_period} {
        lset args 0 $::grade_period
    }
    release_set_max_delay {*}$args
}

source [file join $fast_timing_dir .. eco count port_timing.tcl]
