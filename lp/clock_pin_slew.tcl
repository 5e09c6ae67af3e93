# ==========================================================================
# clock_pin_slew.tcl
# Slew at the macro clock pins, one corner
# ==========================================================================
#
# Reads the sign-off's final layout and its parasitics of one corner
# (SLEW_CORNER: SS, FF or TT) and writes the slew at each macro's clock
# pin, driven by the memory's clock gate.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner     $::env(SLEW_CORNER)
set signoff    $::env(SLEW_SIGNOFF)
set out_file   $::env(SLEW_OUT)

set libs [dict get [dict create SS $slow_libs FF $ff_libs TT $tt_libs] $corner]
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end > /dev/null

set file [open $out_file w]
puts $file [format "%-44s %10s %10s" "macro clock pin ($corner)" "slew ps" "arrival ps"]
set macros [get_cells *u_macro]
if {[llength $macros] != 16} {
    error "clock_pin_slew: [llength $macros] macros found, not 16"
}
foreach macro $macros {
    set pin [get_pins -of_objects $macro -filter "name == clk"]
    puts $file [format "%-44s %10.1f %10.1f" [get_full_name $macro] \
        [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
}
close $file
