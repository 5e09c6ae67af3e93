# ==========================================================================
# views.tcl
# Hand-off views of the final layout, one corner a session
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set in_dir  $::env(FLOW_IN)
set out_dir $::env(FLOW_OUT)
set corner  $::env(VIEW_CORNER)
set rcx_rules $platform_dir/rcx_patterns.rules

# --------------------------------------------------------------------------
# One corner alone
# --------------------------------------------------------------------------

# With several corners loaded the fast view would take the slow clock to
# output, which hides hold at the next level up.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set libs [dict get [list ss $slow_libs ff $ff_libs tt $tt_libs] $corner]
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}

read_db $in_dir/drawknife.odb

# The views' SDC has no set_driving_cell, which would count the slow
# library's buffer into every arc of the clock port.
set ::clock_tree_built 1
read_sdc $out_dir/drawknife_views.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/drawknife_$corner.spef
read_spef  $out_dir/drawknife_$corner.spef

write_timing_model -library_name drawknife_$corner $out_dir/drawknife_$corner.lib

# Clock slew at the register pins, held to 60 ps at TT
set slew 0.0
set worst ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set value [get_property $pin slew_max]
    if {$value > $slew} {
        set slew  $value
        set worst [get_full_name $pin]
    }
}
set file [open $out_dir/clock_slew_$corner.rpt w]
puts $file [format "clock slew at register pins (%s) %.1f ps at %s" $corner $slew $worst]
close $file

# --------------------------------------------------------------------------
# Corner-free views, from the slow session
# --------------------------------------------------------------------------

if {$corner eq "ss"} {
    set abstract_lef $out_dir/drawknife_abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract_lef
    source $flow_dir/lef_supplies.tcl
    write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/drawknife.v

    # The hand-off SDC keeps the driving cells that the models leave out.
    # Each mode needs a timed scene before its SDC is read, or the budgets'
    # reference register is picked from untimed clocks.
    foreach mode {func shift} {
        set_mode $mode
        define_scene ${mode}_ss -mode $mode -liberty [concat $libs $macro_libs]
    }
    read_spef $out_dir/drawknife_$corner.spef
    foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
        read_sdc -mode $mode $sdc
        write_sdc -mode $mode -map_hpins $out_dir/drawknife_$mode.sdc
    }
}
