.. ==========================================================================
.. 010-views.rst
.. Release 1.1 views with derated models, and their read-back
.. ==========================================================================

=================================================
Run 010: release 1.1 views and read-back
=================================================

Release 1.1 hands off the same set of views as release 1.0, written from
the ECO layout by ``make count-views`` (with ``count-gds``). The one change
is in the Liberty models: their clock-to-output and clock tree arcs now
carry the block's derates, as sign-off times the block (5% late and early on
cells and wires, 10% on the fakeram macros, which have a typical view only).
The views were built from the ECO stage's database drawknife.odb (sha256
d33941d5...) and drawknife.def (423d3335...), the same files in the ECO
folder before and after the run and in build/count/views/.

1 Views
=======

Each corner's views come from a session of its own, which runs
flow/views.tcl unchanged, so that ``make views`` still builds release 1.0's
views as before. The views of release 1.1 are listed below.

.. table:: Views of release 1.1

   =========================  ============  ================================================
   File                       Bytes         Contents
   =========================  ============  ================================================
   drawknife.odb              280,843,245   routed database, a copy of the ECO stage's
   drawknife.def              154,347,069   the same layout as DEF
   count/gds/drawknife.gds    169,798,724   1,710,496 instances of 282 cells
   drawknife.lef              114,493       697 signal pins, VDD and VSS on M8 and M9
   drawknife_ss.lib           1,462,956     one cell, delay arcs derated
   drawknife_ff.lib           1,460,871     the same at FF
   drawknife_tt.lib           1,455,579     the same at TT
   drawknife.v                10,710,188    netlist without fill and taps
   drawknife_ss.spef          170,858,920   84,530 nets
   drawknife_ff.spef          170,858,919   the same extraction
   drawknife_func.sdc         310,055       with driving cells
   drawknife_shift.sdc        319,152
   =========================  ============  ================================================

The LEF is the same as release 1.0's, line for line, since the ECO keeps
the outline, pins and grid. Clock slew at the register pins is 32.1 ps at
TT, where the limit of 60 ps applies, and 43.6 ps at SS and 27.2 ps at FF
(at g_lane[0].u_lane.g_write_back[1].entry_word[84] at TT and FF, and at
g_lane[3].u_lane.u_accumulator.count[15] at SS).

2 Derated models
================

The model writer derates the setup and hold arcs and ignores the derates in
every delay arc. On release 1.0's layout, an SS model written with derates
of 0.5 and 1.5 in place of the block's had setup arcs some 175 ps larger,
and clock-to-output and clock tree tables equal to those of the model
written with the block's derates. Flat timing in the same session moved
load_ready's late arrival from 490.8 to 701.1 ps.

The delay arcs are therefore rewritten in the session that writes the
model, by eco/count/views.tcl, which wraps the model writer that
flow/views.tcl calls. Once the model is written, the session reads the
early and late arrival of every output for each edge, and the earliest and
latest clock arrival at the edge-triggered registers of each clock. It then
removes every derate, reads them again, and sets the views' own derates
once more (the arrivals must come back exactly, or the run stops).
eco/count/derate_model.py multiplies each cell_rise and cell_fall table by
the ratio of derated to underated arrival at its pin and edge: the late
ratio for max arcs and max_clock_tree_path, the early ratio for min arcs
(the groups with an sdf_cond) and min_clock_tree_path. Transitions and the
setup and hold arcs are kept. A pin or edge without an arrival, an arrival
without an arc, or a ratio outside 0.8 to 1.2 stops the run.

The ratio is taken at the views' operating point (no input slew at the
clock ports, the constraints' output loads) and applied to the whole table.
Derates scale every arc of a path and leave its slews alone, so the ratio is
the same at every table point as long as one factor applies along the path.
At all three corners, every one of the 420 clock-to-output tables and the
8 clock tree tables got a ratio of exactly 1.0500 late and 0.9500 early,
because no output path and no clock path passes through a fakeram arc. On
release 1.0's layout the underated clock arrivals equal the model's clock
tree tables at zero slew (clk at SS: 231.667 and 293.651 ps against 231.67
and 293.65 in the tables), which shows that the arrivals read are the ones
the writer used.

3 Trial on release 1.0's layout
===============================

The method was first tried on release 1.0's database, with release 1.0's
views rebuilt unchanged beside it. All views but the models came out equal
to release 1.0's byte for byte. Both sets of models were read back as in
the record of run 008 (flat timing of the layout against a top level that
times the model under the specification's port budgets), in three ways:
release 1.0's models with the top's 5% derates applied to them, the derated
models with the block's cell held at a derate of 1.0, and the derated
models derated again by the top. The worst slack of each output group at
SS is given below in ps.

.. table:: Output slack at SS on release 1.0's layout, by way of derating

   =========  ======  ======  ===========  ===========  ============
   Group      Check   Flat    1.0 model,   1.1 model,   1.1 model,
                              top derate   cell at 1.0  derated twice
   =========  ======  ======  ===========  ===========  ============
   desc_*     setup   85.5    74.5         74.5         48.2
   desc_*     hold    142.3   131.6        131.6        110.5
   res_*      setup   149.0   138.1        138.1        113.4
   res_*      hold    70.6    60.1         60.1         42.6
   load_*     setup   44.9    34.0         34.0         9.1
   load_*     hold    152.8   142.1        142.1        120.5
   APB        setup   2264.5  2258.5       2258.5       2244.9
   APB        hold    125.4   119.9        119.9        110.4
   =========  ======  ======  ===========  ===========  ============

The derated models with the block's cell underated read exactly what
release 1.0's models read under the top's derates, at SS and at FF, inputs
included. Derating them again costs each output about 5% of its path (24.9
ps on load_ready at SS), which is why the block's cell must be held at 1.0.

4 Read-back on the ECO layout
=============================

The read-back used eco/count/port_timing.tcl, which runs
flow/port_timing.tcl with one change: in its model session every cell
derate is followed by a derate of 1.0 on the drawknife cell. It also lists
each port's worst setup and hold slack with the flat path's reconvergence
credit, and eco/count/port_compare.py compares the sessions:

::

   python3 eco/count/port_compare.py build/count/views_readback

The flat session picked g_lane[0].u_lane.ev_word[142] as the clk
reference at SS (246.7 ps early, 288.3 late) and
g_lane[1].u_lane.c_cost_index[4] at FF (150.5, 175.2). The
worst slack of each port group is compared below, in ps, with the
reconvergence credit of the flat group's worst path.

.. table:: Port slack, flat against model, release 1.1

   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   Group      Ports    Check   SS      SS      Diff.  CRPR   FF      FF      Diff.  CRPR
                               flat    model                 flat    model
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   desc_*     inputs   setup   39.1    39.2    +0.1   0.0    181.9   182.0   +0.1   0.0
   desc_*     inputs   hold    37.4    37.3    -0.1   0.0    16.6    16.5    -0.1   0.0
   desc_*     outputs  setup   71.6    54.2    -17.4  16.6   199.5   192.9   -6.6   6.2
   desc_*     outputs  hold    156.3   132.0   -24.3  24.2   66.5    60.0    -6.5   6.2
   res_*      inputs   setup   14.8    15.0    +0.2   0.0    177.4   177.4   0.0    0.0
   res_*      inputs   hold    65.1    64.9    -0.2   0.0    22.8    22.7    -0.1   0.0
   res_*      outputs  setup   126.2   115.2   -11.0  10.7   261.0   254.6   -6.4   6.2
   res_*      outputs  hold    79.1    62.7    -16.4  16.6   32.1    25.9    -6.2   6.2
   load_*     inputs   setup   17.8    17.9    +0.1   0.0    133.1   133.1   0.0    0.0
   load_*     inputs   hold    54.4    54.2    -0.2   0.0    21.6    21.5    -0.1   0.0
   load_*     outputs  setup   49.9    32.9    -17.0  16.6   151.3   144.6   -6.7   6.2
   load_*     outputs  hold    157.8   141.1   -16.7  16.6   81.1    74.7    -6.4   6.2
   APB        inputs   setup   2050.3  2050.3  0.0    0.0    2272.5  2272.6  +0.1   0.0
   APB        inputs   hold    28.8    28.6    -0.2   0.0    8.2     8.1     -0.1   0.0
   APB        outputs  setup   2257.5  2251.5  -6.0   5.7    2378.1  2375.0  -3.1   2.9
   APB        outputs  hold    125.7   120.1   -5.6   5.7    55.3    52.5    -2.8   2.9
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====

As in release 1.0, the outputs read worse through the model by the flat
path's reconvergence credit, which the model keeps on the safe side. A
group row can pair different ports, since the worst port of a group need
not be the same flat and through the model (the rows differ from the
credit by up to 0.8 ps, desc_* outputs at SS), so the ports were also
compared one by one. The table below gives the model's slack minus the flat slack
plus the flat path's credit, over every port that has a path.

.. table:: Model against flat, port by port, credit counted (ps)

   ======  =======  ======  =====  ======  ======  ==================
   Corner  Ports    Check   Ports  Min.    Max.    Largest at
   ======  =======  ======  =====  ======  ======  ==================
   SS      inputs   setup   414    -0.69   +0.15   desc_data[255]
   SS      inputs   hold    414    -0.18   -0.09   res_ready
   SS      outputs  setup   105    -0.75   -0.27   desc_ready
   SS      outputs  hold    105    -0.44   +0.17   desc_ready
   FF      inputs   setup   414    -0.08   +0.08   desc_data[191]
   FF      inputs   hold    414    -0.13   -0.07   load_data[243]
   FF      outputs  setup   105    -0.45   -0.20   desc_lane_ready[3]
   FF      outputs  hold    105    -0.26   +0.15   desc_ready
   ======  =======  ======  =====  ======  ======  ==================

Every port agrees within 0.75 ps, the interpolation of the model's tables
between their load and slew points. The flat and model sessions found
paths at the same ports for each check.

The credit reaches 24.2 ps at SS, against 10.6 ps in release 1.0,
since it follows the reference register that the flat session picks for
the budgets. The reset ports were left out as in release 1.0: their
one-period bound ignores clock latency, which the models' setup arcs hold
(SS: 653.0 ps through the model against 588.8 flat).

5 Not checked
=============

The TT model was written but not timed. Shift mode was not timed through
the views, since the models are func views. The clock tree arcs were
checked against the flat clock arrivals but not read back through a top
level, whose budgets count from the flat session's reference arrivals.
The netlist was read for its ports only. The LEF was compared with release
1.0's line for line, but the LEF-against-GDS comparison of run 008 was not
repeated, and the GDS was not checked beyond the merge's own count of
instances and empty cells. Cell contents, DRC and LVS are the sign-off's.
