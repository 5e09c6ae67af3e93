# ==========================================================================
# rc.tcl
# Wire parasitics and routing layers for timing estimates
# ==========================================================================

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
