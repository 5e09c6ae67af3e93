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
The views and figures below are those of the release. They were written
by the release run, in a clean clone of commit e96d923, from that run's ECO
stage: drawknife.odb (sha256 215069b9...) and drawknife.def (8b85168d...),
the same files in the ECO folder and in build/count/views/.

1 Views
=======

Each corner's views come from a session of its own, which runs
flow/views.tcl unchanged, so that ``make views`` still builds release 1.0's
views as before. The views of release 1.1 are listed below.

.. table:: Views of release 1.1

   =========================  ============  ================================================
   File                       Bytes         Contents
   =========================  ============  ================================================
   drawknife.odb              280,882,986   routed database, a copy of the ECO stage's
   drawknife.def              154,361,621   the same layout as DEF
   count/gds/drawknife.gds    169,850,134   1,710,603 instances of 283 cells
   drawknife.lef              114,493       697 signal pins, VDD and VSS on M8 and M9
   drawknife_ss.lib           1,468,877     one cell, delay arcs derated
   drawknife_ff.lib           1,468,507     the same at FF
   drawknife_tt.lib           1,455,160     the same at TT
   drawknife.v                10,712,859    netlist without fill and taps
   drawknife_ss.spef          171,010,366   84,539 nets
   drawknife_ff.spef          171,010,363   the same extraction
   drawknife_func.sdc         308,881       with driving cells
   drawknife_shift.sdc        317,932
   =========================  ============  ================================================

The SHA-256 of each released file is given below.

.. table:: SHA-256 of the release 1.1 views

   =========================  ================================================================
   File                       SHA-256
   =========================  ================================================================
   drawknife.odb              215069b960e69c9f8709f561539289e97e611f50f4263e155f5636a2e23c59d7
   drawknife.def              8b85168de9f1f581708b54adbec85cfcb0d81f24ea4b9be49b686f251d7957dc
   count/gds/drawknife.gds    e51eb1c43969bd749f87c7678c69ce5572026c72dc09cc349eda180ca9ea4277
   drawknife.lef              4cd6d19828b12bd439580454c1fe5b87658c1668e8bdabc4cc89bd5c2d7d06e2
   drawknife_ss.lib           69642eda015de265306f4ee6ab20cdd1e687522ae73f2c26a4ae02aa5ab9b998
   drawknife_ff.lib           3608023feea8bede0869489be488b7559fb5973fba75bbe382b55108f56adbac
   drawknife_tt.lib           711d8def849b1adfa63e892350dca8a41e2364ebb3140fa173660b2b30fc4efe
   drawknife.v                c9d53394e0ce78c859601493dbd138f248ee6e54abe9707ebd936fd0fda898f7
   drawknife_ss.spef          22243f73cff5ff675791812ced2b40da93eda55d3fff4b3919bdce369f7bea2b
   drawknife_ff.spef          18b0085bfdb7757888ed59c1a3279e8be7a561452ec528fec71cd01b5f928610
   drawknife_func.sdc         ccb6f03e85776fb713c18813ec191b2ed5e47665ac311c571b4afef0adb3c683
   drawknife_shift.sdc        6a2561975995e42770f3047b16b6912fc6463657fba50fffbd665e8b280d2fe6
   =========================  ================================================================

The LEF is the same as release 1.0's, byte for byte, since the ECO keeps
the outline, pins and grid. Clock slew at the register pins is 32.0 ps at
TT, where the limit of 60 ps applies, and 43.5 ps at SS and 27.2 ps at FF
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

   python3 eco/count/port_compare.py build/count/views_readback_release

The sessions read the released views and ran on 4 threads. The read-back
scripts are those of commit e96d923, but for the order of the functions in
port_compare.py. The flat session picked g_lane[0].u_lane.ev_word[58] as the
clk reference at SS (246.6 ps early, 288.4 late) and
g_lane[3].u_lane.u_tags.g_entry[28].tag_state[2] at FF (150.3, 175.3). The
worst slack of each port group is compared below, in ps, with the
reconvergence credit of the flat group's worst path.

.. table:: Port slack, flat against model, release 1.1

   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   Group      Ports    Check   SS      SS      Diff.  CRPR   FF      FF      Diff.  CRPR
                               flat    model                 flat    model
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   desc_*     inputs   setup   35.1    35.3    +0.2   0.0    179.8   179.9   +0.1   0.0
   desc_*     inputs   hold    37.3    37.2    -0.1   0.0    16.8    16.7    -0.1   0.0
   desc_*     outputs  setup   74.3    56.9    -17.4  16.6   201.4   194.8   -6.6   6.2
   desc_*     outputs  hold    155.3   131.0   -24.3  24.2   65.8    59.4    -6.4   6.2
   res_*      inputs   setup   17.2    17.3    +0.1   0.0    172.0   172.1   +0.1   0.0
   res_*      inputs   hold    63.8    63.6    -0.2   0.0    20.4    20.3    -0.1   0.0
   res_*      outputs  setup   127.1   116.1   -11.0  10.7   259.6   253.2   -6.4   6.2
   res_*      outputs  hold    83.2    66.7    -16.5  16.6   34.5    28.3    -6.2   6.2
   load_*     inputs   setup   17.7    17.8    +0.1   0.0    133.0   133.1   +0.1   0.0
   load_*     inputs   hold    54.5    54.3    -0.2   0.0    21.5    21.4    -0.1   0.0
   load_*     outputs  setup   49.8    32.8    -17.0  16.6   151.1   144.5   -6.6   6.2
   load_*     outputs  hold    157.8   141.0   -16.8  16.6   81.1    74.6    -6.5   6.2
   APB        inputs   setup   2050.2  2050.2  0.0    0.0    2272.5  2272.5  0.0    0.0
   APB        inputs   hold    28.9    28.7    -0.2   0.0    8.3     8.1     -0.2   0.0
   APB        outputs  setup   2256.2  2250.2  -6.0   5.7    2377.6  2374.5  -3.1   2.9
   APB        outputs  hold    125.6   120.1   -5.5   5.7    55.3    52.5    -2.8   2.9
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
   SS      inputs   setup   414    -0.68   +0.14   desc_data[255]
   SS      inputs   hold    414    -0.18   -0.09   load_data[244]
   SS      outputs  setup   105    -0.75   -0.27   desc_ready
   SS      outputs  hold    105    -0.45   +0.18   desc_ready
   FF      inputs   setup   414    -0.08   +0.08   desc_valid
   FF      inputs   hold    414    -0.13   -0.06   desc_data[223]
   FF      outputs  setup   105    -0.44   -0.20   desc_lane_ready[2]
   FF      outputs  hold    105    -0.27   +0.15   load_ready
   ======  =======  ======  =====  ======  ======  ==================

Every port agrees within 0.75 ps, the interpolation of the model's tables
between their load and slew points. The flat and model sessions found
paths at the same ports for each check.

The credit reaches 24.2 ps at SS, against 10.6 ps in release 1.0,
since it follows the reference register that the flat session picks for
the budgets. The reset ports were left out as in release 1.0: their
one-period bound ignores clock latency, which the models' setup arcs hold
(SS: 653.0 ps through the model against 588.8 flat).

An earlier read-back, on a development database of the ECO stage
(drawknife.odb d33941d5..., drawknife.def 423d3335..., 84,530 nets),
agreed within the same bounds: every port within 0.75 ps with the credit
counted, a credit of up to 24.2 ps at SS, and the same reset figures. Its
group slacks differ from the release's by up to 5.4 ps (res_* inputs setup
at FF), as the layouts differ.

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
