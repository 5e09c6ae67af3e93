# ==========================================================================
# fast_func.sdc
# Functional-mode constraints of the 1.6 GHz grade of drawknife (release 2.0)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period  625 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk pclk}]

# Functional mode keeps every scan mux on its data input and every clock
# gate under its own enable, and holds scan_out at 0.
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are held low outside test; with scan_en low they reach only
# deselected scan mux inputs.
set_case_analysis 0 [get_ports scan_in*]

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
set core_outputs [get_ports {desc_ready desc_lane_ready* res_valid res_data* load_ready}]
set apb_inputs   [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs  [get_ports {prdata* pready pslverr}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk rst_n presetn}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $core_inputs $apb_inputs]

set_load  5 [get_ports {desc_ready desc_lane_ready* res_valid res_data*}]
set_load 10 [get_ports load_ready]
set_load 10 $apb_outputs

# --------------------------------------------------------------------------
# Core interfaces (clk)
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 300 [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$outside -min   0 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$outside -max 300 [get_ports {desc_ready desc_lane_ready*}]
set_output_delay {*}$outside -min   0 [get_ports {desc_ready desc_lane_ready*}]

set_input_delay  {*}$outside -max 270 [get_ports res_ready]
set_input_delay  {*}$outside -min   0 [get_ports res_ready]
set_output_delay {*}$outside -max 270 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min   0 [get_ports {res_valid res_data*}]

set_input_delay  {*}$outside -max 370 [get_ports {load_valid load_data* load_last}]
set_input_delay  {*}$outside -min   0 [get_ports {load_valid load_data* load_last}]
set_output_delay {*}$outside -max 370 [get_ports load_ready]
set_output_delay {*}$outside -min   0 [get_ports load_ready]

# --------------------------------------------------------------------------
# APB interface (pclk)
# --------------------------------------------------------------------------

set apb_side [at_mean_arrival pclk]

set_input_delay  {*}$apb_side -max 2500 $apb_inputs
set_input_delay  {*}$apb_side -min    0 $apb_inputs
set_output_delay {*}$apb_side -max 2500 $apb_outputs
set_output_delay {*}$apb_side -min    0 $apb_outputs

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# Register access crosses by a four-phase handshake through two-flop
# synchronizers, with address and data held stable while they cross.
# clk to pclk: the read data is loaded one clk period before the acknowledge
# is launched, and its synchronizer samples it at the pclk edge that first
# sees the acknowledge. These paths are bounded to 450 ps, so the read data
# reaches its first stage at least 175 ps, less the skew between the two
# launching registers, before the acknowledge does.
# pclk to clk: the address and write data are loaded a pclk period before
# the request is launched, and one clk period bounds them.
set_max_delay 450 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 625 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# --------------------------------------------------------------------------
# Reset inputs
# --------------------------------------------------------------------------

# Both resets may assert asynchronously and enter only a two-flop reset
# synchronizer, so the pin-to-synchronizer wire is bounded to one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer absorbs any hold miss at its first stage.
set_false_path -hold -from [get_ports {rst_n presetn}]
