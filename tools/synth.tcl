# ==========================================================================
# synth.tcl
# gatesyn synthesis of drawknife at the SS corner
# ==========================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# LVT first: it sets the time unit and gives the flops and tie cells.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) and
# latches are barred, so the layout can swap every flop for SDFH/SDFL.
# SDF and ICG cells come only from the layout flow and the RTL wrappers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQNx1*
    DHLx* DLLx*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top drawknife $rtl_files

# A counting run keeps the units apart; the layout's netlist is flat.
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy -in_place $::env(SYNTH_UNITS)
}

# Registers pair by name with the RTL for the sign-off comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 8
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------------
# Build and write
# --------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells_by_module.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
write_netlist $out_dir/drawknife.v
