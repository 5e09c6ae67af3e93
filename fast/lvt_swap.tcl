# ==========================================================================
# lvt_swap.tcl
# LVT twins for registers that end setup misses
# ==========================================================================

# A register that ends a setup miss takes its LVT twin, which has the same
# footprint and pins, so no wire changes. The faster register also shortens
# the paths it starts, so a swap that leaves a hold miss, or no setup gain,
# is taken back. Ends at ports and macros stay as they are.
proc swap_late_registers {file} {
    set block [ord::get_db_block]
    set swapped 0
    puts $file [format "worst slack before swaps      setup %.1f ps  hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]

    # Each new search frees the path ends of the last, so the ends are
    # read out before any swap.
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
        set pin   [get_property $path_end endpoint]
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] != 1} continue
        lappend ends [list [get_full_name $cells] [get_full_name $pin] [get_property $path_end slack]]
    }

    foreach end $ends {
        lassign $end inst_name pin_name before
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^((SDF|DFF)[A-Za-z0-9]+_ASAP7_75t_)R$} $master -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}L]
        if {$twin eq "NULL"} continue

        $inst swapMaster $twin
        set after [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $pin_name]] 0] slack]
        set hold  [sta::worst_slack -min]
        if {$after <= $before || $hold < 0} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            puts $file [format "register kept: %s (%s) setup %.1f to %.1f ps, worst hold %.1f ps" \
                [$inst getName] $master $before $after $hold]
            continue
        }
        puts $file [format "register to LVT: %s (%s) setup %.1f to %.1f ps" [$inst getName] $master $before $after]
        incr swapped
    }

    puts $file "registers to LVT: $swapped"
    puts $file [format "worst slack after swaps       setup %.1f ps  hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    return $swapped
}
