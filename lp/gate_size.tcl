# ==========================================================================
# gate_size.tcl
# Memory clock gate sizes against the macro clock pin
# ==========================================================================
#
# Each gate drives one 64x256 clock pin from a clock edge of the tree's
# sink slew; its enable arrives from a port with no delay.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set corner      $::env(GATE_CORNER)
set out_file    $::env(GATE_SIZE_OUT)
set edge_slew   40
set gate_cells  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
                 ICGx5_ASAP7_75t_R ICGx4DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R
                 ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}

# --------------------------------------------------------------------------
# Test netlist
# --------------------------------------------------------------------------

set netlist [file rootname $out_file].v
set file [open $netlist w]
puts $file "module gate_size (input clk, input enable);"
set index 0
foreach cell $gate_cells {
    puts $file "  wire gated_$index;"
    puts $file "  $cell u_gate_$index (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_$index));"
    puts $file "  fakeram7_64x256 u_macro_$index (.clk(gated_$index), .ce_in(enable), .we_in(1'b0),"
    puts $file "    .addr_in(6'b0), .wd_in(256'b0), .rd_out());"
    incr index
}
puts $file "endmodule"
close $file

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

set libs [dict get [dict create ss $slow_libs tt $tt_libs ff $ff_libs] $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design gate_size

create_clock -name clk -period 680 [get_ports clk]
set_input_transition $edge_slew [get_ports {clk enable}]
set_input_delay 0 -clock clk [get_ports enable]
report_worst_slack -max

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

set file [open $out_file w]
puts $file [format "%-24s %10s %10s %10s" "gate ($corner)" "delay ps" "slew ps" "setup ps"]
set index 0
foreach cell $gate_cells {
    set gate  u_gate_$index
    set macro u_macro_$index
    set delay [expr {[get_property [get_pins $macro/clk] arrival_max_rise]}]
    set slew  [get_property [get_pins $macro/clk] slew_max_rise]
    set path  [find_timing_paths -to [get_pins $gate/ENA] -path_delay max]
    set setup [expr {680 - [get_property $path slack]}]
    puts $file [format "%-24s %10.1f %10.1f %10.1f" $cell $delay $slew $setup]
    incr index
}
close $file
