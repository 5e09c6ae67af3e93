# ==========================================================================
# settings.tcl
# Settings of the 1.6 GHz grade (release 2.0), over release 1.0's
# ==========================================================================
#
# Sourced after flow/settings.tcl by the grade's layout hook, so every value
# not named here is release 1.0's.

set fast_dir [file dirname [file normalize [info script]]]

# Constraints at 625 ps; shift keeps release 1.0's file (100 MHz).
set func_sdc $project_dir/constraints/fast_func.sdc

# Release 1.1's outline and pins (specification 13.3), not sized from the
# netlist: the die is 241.542 x 193.860 um with the core 2.16 um inside.
set die_width   241.542
set die_height  193.860
set pins_file   $fast_dir/pins.tcl

# Regions of the bank field (specification 13.4, fast/field.tcl): each
# channel's crossbar slice in its channel, each lane in its half band with
# the end of its channel at the mouth, its X stage at the band's inner edge
# on the centre line, and the loader's and result merge's registers at
# their pins. Run 015's modes stay for its trials: band boxes holding the
# lane's registers (registers), its units (units) or its units less the
# crossbar (lane_logic), or no region (none).
set lane_region_shape   band
set lane_region_members field

# Each field region holds its cells' floorplan area times region_growth at
# the placement density: the kept layout of run 015 placed 12,477 um2 of
# cells from 10,672 um2 at its floorplan. Each lane's X stage stands in a
# box of x_box_height um at its band's inner edge.
set region_growth 1.17
set x_box_height  10.8

# The field's regions that are made, of slice0 and slice1 (the channels),
# x0 to x3 (the X stages), lane0 to lane3, loader, merge (with the end
# token) and dispatch. Only the slices are held: with the lanes held as
# well the global route's repair ended 299 ps short, and with the lanes
# held without their channel ends placement read -101.4 ps, where the
# slices alone routed without a fault at -0.2 ps (run 016).
set field_regions {slice0 slice1}

# Whether a lane region takes the end of its channel at the mouth for the
# area its half band lacks.
set lane_channel_ends 1

# Highest fill of the channels between bank columns, in percent (empty
# leaves them to the placer), and whether the passage between the two
# pairs of columns is held to it too. Run 015 held its channels, which only
# the placer filled, to 25%; the field's regions fill the channels with the
# slices and the lanes' ends, so no limit is set.
set channel_density ""
set channel_centre  0

# Whether the middle bank columns face the centre passage (fast/floorplan.tcl).
set bank_pins_centre 0

# Power grid over the large macros: dense (release 1.1's, flow/pdn.tcl) or
# thinned (fast/pdn.tcl), where each bank and overlay keeps only
# macro_m6_pairs M6 strap pairs. The macros join the grid on M5 alone, and
# every via from M5 up to M7 and M8 passes M6, so M6 is thinned and never
# taken off. Three pairs leave 702 of a bank's 732 M6 tracks where the
# dense grid leaves 562, for 0.3 mV more of estimated drop (run 016).
set grid_over_macros thinned
set macro_m6_pairs   3

# Pitches of the M5 and M6 straps over the HEVC banks in the thinned grid
# (fast/pdn.tcl), in um; empty keeps the core's. The sign-off read 2.70% of
# drop at HEVC bank 2 with the core's straps; on the same placement the
# estimate falls from 14.72 to 12.40 mV at the HEVC banks with these.
set hevc_grid_pitches {0.9 1.35}

# Target density of global placement, below release 1.0's 0.72: the
# grade's repair and tree add more cells, and at 0.62 the global route's
# repair closed to within 13 ps where 0.72 left 45 ps (run 015).
set place_density 0.62

# Repair may size the scan flops (SDFH, SDFL) for their loads; the other
# cells barred in release 1.0 stay barred.
set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]

set layout_effort high

# Threshold voltage of the registers, clock gates and latches, as the
# cell-name suffix (L for LVT, SL for SLVT); empty keeps synthesis's. LVT
# registers lost 16 to 76 ps on global routes in four pairs of trials
# (run 015), so synthesis's stay.
set register_vt ""

# Skew bound of the clk tree, in ps.
set clock_skew_bound 15

# The grade's layout runs on six threads in every build, CI's too, so
# that its results repeat exactly; release 1.0's runs on eight beside it.
set threads 6

# A trial's settings (runs/015-trials, tools/trials), read over these.
if {[info exists ::env(FAST_TRIAL)]} {
    source $::env(FAST_TRIAL)
}
