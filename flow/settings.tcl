# ==========================================================================
# settings.tcl
# Layout settings of drawknife, by flow stage
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]

# --------------------------------------------------------------------------
# Libraries (SS, 0.63 V, 100 C)
# --------------------------------------------------------------------------

set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [list \
    $platform_dir/lef/fakeram7_64x256.lef \
    $platform_dir/lef/fakeram7_64x28.lef]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib]

# FF (0.77 V, 0 C) and TT (0.7 V, 25 C) for hold and clock slew; the macros
# have one view, which serves every corner.
foreach corner {FF TT} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    set [string tolower $corner]_libs $libs
}

set func_sdc  $project_dir/constraints/func.sdc
set shift_sdc $project_dir/constraints/shift.sdc

# Small and fractional drives crowd the pins, as in the platform's own list;
# flops without a scan twin and the latches stay barred in the layout too.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQNx1*
    DHLx* DLLx*
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set site_name        asap7sc7p5t
set core_utilization 0.66
set aspect_ratio     1.25
set core_margin      2.16

set macro_halo       2.0
set band_gap         2.0
set channel_width    25.0

# Shares of the middle band's free width (west logic, centre, east logic)
set west_share       0.30
set centre_share     0.40
set east_share       0.30

set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25

# --------------------------------------------------------------------------
# Pins and routing layers
# --------------------------------------------------------------------------

set pin_layer_h      M4
set pin_layer_v      M5
set signal_layers    M2-M7
set clock_layers     M4-M7

set west_pins  {desc_* res_*}
set south_pins {load_*}
set north_pins {paddr* psel penable pwrite pwdata* prdata* pready pslverr
                clk pclk rst_n presetn scan_*}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# The straps are dense because the block draws about 2.3 W/mm2 and each
# rail is fed only from M9 points 50 um apart, with 3% drop allowed: every
# layer from the M1 rails to the M9 mesh takes a share of that.
set rail_width       0.018
set m5_width         0.12
set m5_pitch         2.7
set m6_width         0.288
set m6_pitch         2.7
set m7_width         0.544
set m7_pitch         5.4
set mesh_width       1.5
set mesh_spacing     1.2
set mesh_pitch       5.4

# Extraction-rule values; the platform gives M8 and M9 no resistance.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains      12
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
                      DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set lockup_cell      DLLx1_ASAP7_75t_L
set scan_buffer      BUFx4_ASAP7_75t_L
set scan_out_gate    AND2x2_ASAP7_75t_L
set scan_fanout      24
set scan_strip       20.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.72
set port_buffer_cell BUFx2_ASAP7_75t_L
set clock_ports      {clk pclk}
set threads          8
