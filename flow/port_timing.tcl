# ==========================================================================
# port_timing.tcl
# Worst slack of each port group, flat or by timing model
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(FLOW_IN)
set out_dir   $::env(FLOW_OUT)
set corner    $::env(VIEW_CORNER)
set source    $::env(PORT_TIMING)

set libs [dict get [list ss $slow_libs ff $ff_libs] $corner]
file mkdir $out_dir

# Port budgets of the specification, in ps from the mean clock arrival at
# the block's registers: group, clock, inputs, outputs, budget, load (fF)
set groups {
    desc   clk  {desc_valid desc_data*}              {desc_ready desc_lane_ready*} 300  5
    res    clk  {res_ready}                          {res_valid res_data*}         270  5
    load   clk  {load_valid load_data* load_last}    {load_ready}                  370 10
    apb    pclk {paddr* psel penable pwrite pwdata*} {prdata* pready pslverr}     2500 10
    resets {}   {rst_n presetn}                      {}                              0  0
}
set data_driver  BUFx2_ASAP7_75t_R
set clock_driver BUFx4_ASAP7_75t_R

# --------------------------------------------------------------------------
# Flat: the routed block with its own constraints and parasitics
# --------------------------------------------------------------------------

if {$source eq "flat"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $libs $macro_libs] {
        read_liberty $lib
    }
    read_db $views_dir/drawknife.odb
    read_spef $views_dir/drawknife_$corner.spef

    # The SDC picks the budgets' reference register once the wires are read.
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    # Clock arrival at each reference register, early and late
    set clocks {}
    foreach clock {clk pclk} {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "port_timing: no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set clocks $clock [list [get_full_name $pin] $early $late]
    }
}

# --------------------------------------------------------------------------
# Model: the Liberty view as a black box under the port budgets
# --------------------------------------------------------------------------

if {$source eq "model"} {
    foreach lib $libs {
        read_liberty $lib
    }
    read_liberty $views_dir/drawknife_$corner.lib

    # The flat session's reference arrivals stand for the SoC's clock at the
    # block's neighbours, so both sessions count the budgets from one time.
    set clocks {}
    set file [open $out_dir/flat_$corner.rpt]
    foreach line [split [read $file] \n] {
        if {[regexp {^reference (\S+) (\S+) early (\S+) late (\S+)} $line -> clock pin early late]} {
            dict set clocks $clock [list $pin $early $late]
        }
    }
    close $file
    if {[dict size $clocks] != 2} {
        error "port_timing: no reference arrivals in $out_dir/flat_$corner.rpt"
    }

    # Top level with the block's ports, one to one
    set file [open $views_dir/drawknife.v]
    set header ""
    set declarations {}
    set connections {}
    while {[gets $file line] >= 0} {
        if {![llength $declarations] && ($header ne "" || [regexp {^\s*module\s} $line])} {
            append header $line " "
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend connections [format "    .%s(%s)" $name $name]
        } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
            close $file
            error "port_timing: unparsed port declaration in $views_dir/drawknife.v: $line"
        } elseif {[llength $declarations] && ![regexp {^\s*(wire|//|$)} $line]} {
            break
        }
    }
    close $file
    if {![llength $declarations]} {
        error "port_timing: no port declarations in $views_dir/drawknife.v"
    }
    set names [lmap connection $connections {regsub {^\s*\.(\w+).*} $connection {\1}}]
    if {![regexp {^\s*module\s+drawknife\s*\(([^)]*)\)\s*;} $header -> listed]
            || [lsort [regsub -all {[\s,]+} [string trim $listed] " "]] ne [lsort $names]} {
        error "port_timing: the port declarations of $views_dir/drawknife.v do not match its module header"
    }
    set file [open $out_dir/top_$corner.v w]
    puts $file "module top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  drawknife u_block (\n[join $connections ,\n]\n  );"
    puts $file "endmodule"
    close $file
    read_verilog $out_dir/top_$corner.v
    link_design top

    # Constraints of the block's ports. The model's setup and hold arcs
    # carry the block's derates already and its delay arcs do not, so the
    # derates are set on cell and net delays only, as an SoC would set them.
    create_clock -name clk  -period  680 [get_ports clk]
    create_clock -name pclk -period 5000 [get_ports pclk]
    set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
    set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_in*]
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports {clk pclk rst_n presetn}]

    foreach {group clock inputs outputs budget load} $groups {
        if {$clock eq ""} continue
        lassign [dict get $clocks $clock] pin early late
        set_driving_cell -lib_cell $data_driver -pin Y [get_ports $inputs]
        set_load $load [get_ports $outputs]
        set_input_delay  -clock $clock -max [expr {$budget + $late}]  [get_ports $inputs]
        set_input_delay  -clock $clock -min [expr {$early}]           [get_ports $inputs]
        set_output_delay -clock $clock -max [expr {$budget - $early}] [get_ports $outputs]
        set_output_delay -clock $clock -min [expr {-$late}]           [get_ports $outputs]
    }
    set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# --------------------------------------------------------------------------
# Worst slack by group
# --------------------------------------------------------------------------

set file [open $out_dir/${source}_$corner.rpt w]
puts $file "port timing at $corner, $source"
if {$source eq "flat"} {
    dict for {clock reference} $clocks {
        puts $file [format "reference %s %s early %.3f late %.3f" $clock {*}$reference]
    }
}
puts $file [format "%-7s %-8s %-6s %9s %9s  %s" group ports check "slack ps" "crpr ps" "worst path"]
foreach {group clock inputs outputs budget load} $groups {
    foreach {ports patterns option} [list inputs $inputs -from outputs $outputs -to] {
        if {![llength $patterns]} continue
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay $option [get_ports $patterns] \
                              -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
            }
            if {$worst eq ""} {
                puts $file [format "%-7s %-8s %-6s %9s" $group $ports $check "no path"]
                continue
            }
            puts $file [format "%-7s %-8s %-6s %9.1f %9.1f  %s -> %s" $group $ports $check \
                [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst check_crpr]] \
                [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
        }
    }
}
close $file
