# ==========================================================================
# shift.sdc
# Scan shift-mode constraints of drawknife
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester drives both clocks from one source, rising in phase, so the
# two are one synchronous pair in shift and every path between them is timed.
create_clock -name clk  -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]

set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]

# Shift mode holds every scan mux on its scan input and opens every clock
# gate. The tester keeps both resets released while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n presetn}]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set core_inputs  [get_ports {desc_valid desc_data* res_ready load_valid load_data* load_last}]
set apb_inputs   [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs  [get_ports {prdata* pready pslverr}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk rst_n presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $core_inputs $apb_inputs [get_ports scan_in*]]

set_load  5 [get_ports {desc_ready desc_lane_ready* res_valid res_data*}]
set_load 10 [get_ports load_ready]
set_load 10 $apb_outputs
set_load 10 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# Chain 0 starts on the APB registers, so its scan input is timed against
# pclk; a clk budget there would make it a crossing bounded to 680 ps.
set pclk_scan_in [get_ports {scan_in[0]}]
set clk_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set apb_tester   [at_mean_arrival pclk]

set_input_delay  {*}$apb_tester -max 2000 $pclk_scan_in
set_input_delay  {*}$apb_tester -min    0 $pclk_scan_in
set_input_delay  {*}$tester     -max 2000 $clk_scan_in
set_input_delay  {*}$tester     -min    0 $clk_scan_in
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min    0 [get_ports scan_out*]

# --------------------------------------------------------------------------
# Functional ports, budgets as in functional mode
# --------------------------------------------------------------------------

set_input_delay  {*}$tester -max 300 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$tester -min   0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$tester -max 300 [get_ports {desc_ready desc_lane_ready*}]
set_output_delay {*}$tester -min   0 [get_ports {desc_ready desc_lane_ready*}]

set_input_delay  {*}$tester -max 270 [get_ports res_ready]
set_input_delay  {*}$tester -min   0 [get_ports res_ready]
set_output_delay {*}$tester -max 270 [get_ports {res_valid res_data*}]
set_output_delay {*}$tester -min   0 [get_ports {res_valid res_data*}]

set_input_delay  {*}$tester -max 370 [get_ports {load_valid load_data* load_last}]
set_input_delay  {*}$tester -min   0 [get_ports {load_valid load_data* load_last}]
set_output_delay {*}$tester -max 370 [get_ports load_ready]
set_output_delay {*}$tester -min   0 [get_ports load_ready]

set apb_side [at_mean_arrival pclk]

set_input_delay  {*}$apb_side -max 2500 $apb_inputs
set_input_delay  {*}$apb_side -min    0 $apb_inputs
set_output_delay {*}$apb_side -max 2500 $apb_outputs
set_output_delay {*}$apb_side -min    0 $apb_outputs

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# None. Chain 0 passes from pclk flops to clk flops through a lockup latch
# that opens on the low phase of pclk, so that hop has half a period of
# hold margin and is timed with the real latencies of both trees.
