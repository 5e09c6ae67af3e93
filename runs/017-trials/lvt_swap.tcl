# ==========================================================================
# lvt_swap.tcl
# The grade's LVT swap on its ECO layout, timed tighter
# ==========================================================================
#
# Reads the grade's ECO database and parasitics (FLOW_IN), adds TIGHTER_PS
# to clk's setup uncertainty in the functional mode, and runs the ECO's
# swap of registers that end setup misses. The report goes to FLOW_OUT;
# nothing is written back.

source [file join [file dirname [file normalize [info script]]] .. .. flow corners.tcl]
source [file join [file dirname [file normalize [info script]]] .. .. fast lvt_swap.tcl]

set in_dir  $::env(FLOW_IN)
set tighter $::env(TIGHTER_PS)

read_db $in_dir/drawknife.odb
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $flow_dir/rc.tcl
read_spef $in_dir/drawknife.spef
source $flow_dir/modes.tcl
read_spef $in_dir/drawknife.spef

# Tighter timing
set_mode func
set_clock_uncertainty -setup [expr {20 + $tighter}] [get_clocks clk]

set file [open $::env(FLOW_OUT) w]
puts $file "clk setup uncertainty 20 + $tighter ps"
puts $file "setup ends below 0 ps: [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]]"
swap_late_registers $file
puts $file "setup ends below 0 ps: [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]]"
close $file
