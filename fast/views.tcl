# ==========================================================================
# views.tcl
# Hand-off views of the grade's routed layout, one corner a session
# ==========================================================================
#
# Release 1.1's views script (eco/count/views.tcl over flow/views.tcl)
# makes the grade's views too. The timing views read the SDC that make
# writes from the grade's constraints; the hand-off SDC of func mode, which
# flow/views.tcl reads from release 1.0's settings, is read from the
# grade's constraints here instead.

set fast_views_dir [file dirname [file normalize [info script]]]
source [file join $fast_views_dir .. flow settings.tcl]
set release_func_sdc [file normalize $func_sdc]
source $fast_views_dir/settings.tcl
set grade_func_sdc [file normalize $func_sdc]

rename read_sdc release_read_sdc
proc read_sdc {args} {
    if {[file normalize [lindex $args end]] eq $::release_func_sdc} {
        lset args end $::grade_func_sdc
        puts "views: func mode reads $::grade_func_sdc"
    }
    release_read_sdc {*}$args
}

source [file join $fast_views_dir .. eco count views.tcl]
