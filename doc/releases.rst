.. ==========================================================================
.. releases.rst
.. Releases of drawknife, their runs and open items
.. ==========================================================================

============================
drawknife: release datasheet
============================

1 Design and releases
=====================

drawknife is the rate estimator of the multi-format encoder SoC. It has
four lanes that each retire one bin or symbol per cycle, twelve shared
base-state banks reloaded after every superblock commit, and one overlay
memory per lane for the states a candidate has adapted. It is one flat
level on ASAP7 at 680 ps (1.47 GHz) at the SS corner, with 16 fakeram
macros on a 241.542 x 193.860 um die. Release 1.1 has 82,646 placed cells
(run 022).

Release 1.0 is the first layout and is still built by ``make``. Release
1.1 is release 1.0's routed layout with the candidate count put in by an
ECO (specification, section 12). Release 2.0, the 1.6 GHz grade, lays
release 1.1's logic out again from synthesis to close at 625 ps
(specification, section 13). Release 1.2 is release 1.1's function with the
clock of each of the 16 memories gated, laid out from synthesis on the
grade's bank field at 680 ps.

1.1 Release runs
----------------

Each release run signed its releases off with the release bars in a clean
clone of its commit, as listed below. Run 022 is the release of all four.

.. table:: Release runs

   ===  =======  ==============================================  =======  ===============================  ==========
   Run  Commit   Command                                         Time     SIGNOFF PASS, checks passed      Own checks
   ===  =======  ==============================================  =======  ===============================  ==========
   009  5638d9c  ``make signoff SIGNOFF_FLAGS=--release``        102 min  drawknife (30), release bars     pass
   014  d3e1fff  ``make signoff COUNT_SIGNOFF_FLAGS=--release``  --       drawknife (30) and               pass on
                                                                          drawknife_count (31, release     both
                                                                          bars, eight planted faults       layouts
                                                                          caught)
   017  ac9861d  ``make signoff SIGNOFF_FLAGS=--release``        8,214 s  drawknife (30),                  pass on
                                                                          drawknife_count (31) and         all three
                                                                          drawknife_fast (31), all with    layouts
                                                                          the release bars
   019  c0687d5  ``make signoff SIGNOFF_FLAGS=--release``        11,178   drawknife (30), drawknife_count  pass on
                                                                 s        (31), drawknife_fast (31) and    all four
                                                                          drawknife_lp (31), all with the  layouts
                                                                          release bars
   022  2536e52  ``make signoff SIGNOFF_FLAGS=--release``        9,650 s  drawknife (30),                  pass on
                                                                          drawknife_count (31),            all four
                                                                          drawknife_fast (31) and          layouts
                                                                          drawknife_lp (31), all with
                                                                          the release bars
   ===  =======  ==============================================  =======  ===============================  ==========

Releases 1.0, 1.1, 2.0 and 1.2 are commit 2536e52. Run 022 built all four
layouts from it, with every clk-to-pclk path bounded to 450 ps
(specification, section 7), and sections 2 to 4 give its figures. The
earlier runs of the table made the former releases at their commits, whose
constraints bounded those paths to one clk period.

2 Releases 1.0 and 1.1
======================

2.1 Targets and results
-----------------------

``make`` builds release 1.0's layout, and the ECO of release 1.1 is a
stage on it. Both releases are measured against their targets below, in
run 022.

.. table:: Targets against measured results, run 022

   ===============================  ===============  ===============  ====================  =============================================
   Target                           Goal             Release 1.0      Release 1.1           Source
   ===============================  ===============  ===============  ====================  =============================================
   throughput, sustained workload   >= 3.95/cycle    3.9838           3.9838                bench ``workload``
   same-context burst               1/lane/cycle     1.0000           1.0000                bench ``burst``
   latency, beat to result, less 3  <= 10 cycles     9                9                     bench ``latency``, four lanes ending together
   setup slack, SS, func            >= 0 ps          +5.9             +5.9                  sign-off slack
   hold slack, FF                   >= 0 ps          +8.1             +8.1                  sign-off slack
   read data, clk to pclk           >= 0 at 450 ps   +281.3           +281.3                sign-off slack
   ECO setup margin against 1.0     >= 1.0's         --               +5.93 (1.0: +5.92)    sign-off slack
   ECO hold margin against 1.0      >= 1.0's         --               +8.060 (1.0: +8.059)  sign-off slack
   slew at every pin, SS            <= 320 ps        260.6 (worst)    260.7 (worst)         sign-off electrical
   update loop, routed              > 0 ps, no exc.  +9.1 (worst)     +9.0 (worst)          make check-loop
   clock slew at registers, TT      <= 60 ps         31.8             33.0                  sign-off clocks
   port-register skew               <= 30 ps         20.3             23.4                  sign-off clocks
   static IR drop, worst rail       <= 3%            2.43% (17.0 mV)  2.43% (17.0 mV)       sign-off ir
   power, workload, typical         recorded         113.5 mW         114.2 mW              sign-off power
   DRC and LVS                      clean            clean            clean                 sign-off drc, lvs
   die area                         <= 46,826 um2    46,825.3 um2     46,825.3 um2          sign-off goals
   placed cells                     estimate         81,483           82,646                sign-off placement
   SLVT share of cells              <= 35%           21.0%            21.3%                 make check-layout-figures
   scan shift, 12 chains            every chain      pass             pass                  make check-scan
   no unknown control output        after reset      pass             pass                  make check-reset
   coverage, lines and branches     >= 90%           100%, 100%       100%, 100%            sign-off coverage
   mutants caught                   85%, 70%         96.7%, 95.0%     96.7%, 95.0%          sign-off mutants
   planted faults caught            every fault      6 of 6           8 of 8                sign-off faults
   netlist equal to the RTL         proved           proved           proved                sign-off equiv, rtl
   ECO cells added                  <= 1,400         --               1,181                 sign-off frozen, goals
   ECO cells removed, moved         <= 18, 0         --               18, 0                 sign-off frozen, goals
   ECO nets rerouted                <= 3,500         --               2,352                 sign-off frozen, goals
   ===============================  ===============  ===============  ====================  =============================================

The throughput is the sustained rate while every lane has work, with each
candidate given to a lane when it is sent (specification, section 9.2).
The 23 lane-cycles lost in that window are explained one by one in run
010's record of lost cycles, and release 1.1 loses the same ones.

2.2 ECO stage
-------------

New flops join a scan enable net only within the load that release 1.0
gives a net with the same driver cell. A timing round after the route
times the scan enable nets with scan_en free and repairs the release 1.0
ends that lost hold margin. The records of runs 011 and 013 give the ECO
stage's design, where its cells went and the worst paths through them. Run 010's record of flow timing against
sign-off derives its timing targets. Release 1.1's views and their
read-back are in run 010's record of those views and in run 014's record.

2.3 Open items
--------------

The following items of releases 1.0 and 1.1 stay open or rest on
estimates.

- Setup margin. The sign-off reads +5.9 ps at SS on an AV1 bank read from bank 0 into lane 1's source register, a path of release 1.0 that the ECO left alone in run
  022. The flow reads bank-read paths up to 14.4 ps better than the
  sign-off (run 010's record of flow timing against sign-off).
- The ECO's setup repair. Its result on the new logic depended on the
  parasitics in force before it. Two tries that differed only in a
  placement estimate of every net read +20.7 and +9.4 ps in the flow
  (design review, EC-7). The released form reads +20.7 ps. The timing
  round's own setup repair took back every step in the one try that needed
  it, so a change to the stage's inputs may need another look.
- Estimates. Power, IR drop and the paths through the macros rest on the
  typical-only fakeram views and the stated macro power. The kit has no
  LVS deck that extracts devices, and the DRC deck judged sample windows
  of the die (integration notes, section 10).
- Surviving mutants. Two mutants of release 1.0's logic survive (the
  overlay chip-enable stuck at 1 and the EV parity compare in X).
  Specification, section 11.1 gives the reason for each and the assertions
  that stand for them.
- Planted faults. The EV parity fault is caught only by an assertion, the
  parity compares of the window match could be dropped without any run
  failing, and the reset fault exercises only the RTL part of the reset
  check (specification, section 11.2). Count bits 7 to 15 pass through
  only three of the eight output-buffer entries in the bench.
- Capture mode. Only shift is a timed test mode. A capture pulse is timed
  by the functional constraints, which check no hold between clk and pclk
  (integration notes, section 6.2).
- Hand-off views. Release 1.1's Liberty models carry the sign-off's
  derates, so the SoC must not derate the block again (integration notes,
  section 11). The reset ports can't be compared through the models.

3 Release 2.0, the 1.6 GHz grade
================================

Release 2.0 lays release 1.1's logic out again, from synthesis, to close it
at 625 ps at SS as a pin-compatible drop-in (specification, section 13).
Its fourth layout attempt builds the bank field of specification, section
13.4. A crossbar slice sits in each bank channel (the grade's own RTL
patch, proved equal to release 1.1's RTL), M6 is thinned over the twelve
large macros, the straps over the HEVC banks are denser, and the slices
are held in their channels by region. The layout routes with no fault and
meets 625 ps.

Release 2.0 is commit 2536e52, and the figures of this section are from
its release run, run 022.

3.1 Layout
----------

The grade's routed layout is shown below.

.. figure:: figures/layout_fast.png
   :width: 720

   The grade's routed layout of run 022, drawn by ``make
   fast-layout-figure`` from the route stage of run 022's build

The crossbar slices (mauve) fill the two bank channels between
the AV1 bank columns. Lanes 0 and 1 share the north band and lanes 2 and 3
the south band, each pair interleaved in blocks, with some of lanes 1 and
3 beside the HEVC banks on the east edge. The result merge lies along the
west edge, and the state loader and arbiters lie in the passage between
the two pairs of columns.

3.2 Targets and results
-----------------------

The grade is measured against its targets below.

.. table:: Release 2.0 against its targets, run 022

   ===============================  ===============  =================================  ==============================
   Target                           Goal             Release 2.0 (run 022)              Source
   ===============================  ===============  =================================  ==============================
   setup slack, SS, func            >= 0 at 625 ps   +4.9 ps                            sign-off slack
   hold slack, FF                   >= 0 ps          +6.4 ps                            sign-off slack
   read data, clk to pclk           >= 0 at 450 ps   +266.2 ps                          sign-off slack
   throughput, burst, latency       as release 1.1   3.9838/cycle, 1.0000, 9 cycles     bench at 0.625 ns
   slew at every pin, SS            <= 320 ps        237.9 ps (worst)                   sign-off electrical
   update loop, routed              > 0 ps, no exc.  +18.3 ps (worst lane)              make fast-check-loop
   X stage into update register     > 0 ps, no exc.  +18.0 ps (worst lane)              make fast-check-loop
   clock slew at registers, TT      <= 60 ps         29.2 ps                            sign-off clocks
   port-register skew               <= 31.25 ps      16.2 ps                            sign-off clocks
   static IR drop, worst rail       <= 2.44%         2.30% (16.1 mV)                    sign-off ir
   power, workload, typical         recorded         122.0 mW                           sign-off power
   DRC and LVS                      clean            clean, 0 router faults             sign-off drc, lvs
   pins, pin order, outline         release 1.1's    held                               sign-off frozen
   placed cells                     estimate         76,955                             sign-off placement
   SLVT share of cells              <= 35%           23.3%                              make fast-check-layout-figures
   scan shift, 12 chains            every chain      pass                               make fast-check-scan
   no unknown control output        after reset      pass                               make fast-check-reset
   coverage, lines and branches     >= 90%           100%, 100%                         sign-off coverage
   mutants caught                   85%, 70%         100%, 95.0%                        sign-off mutants
   planted faults caught            every fault      8 of 8                             sign-off faults
   netlist equal to the RTL         proved           proved                             sign-off equiv, rtl
   RTL equal to release 1.1's       proved           proved                             make fast-equiv-rtl
   lanes beside their overlays      each in its box  69.1 to 82.6% of registers inside  make fast-check-lanes
   ===============================  ===============  =================================  ==============================

3.3 Worst paths
---------------

The worst setup path runs from the state-load input load_data[232] into
the loader's write_data register (+4.9 ps at SS), and the worst hold path
from paddr[2] into the APB index register (+6.4 ps at FF). The update loop
and the X stage into the update register read +18.3 and +18.0 ps in make
fast-check-loop.

3.4 Open items
--------------

The following items of release 2.0 stay open or rest on estimates.

- Lanes beside their overlays. Only the crossbar slices are held by
  region. Holding the lanes, their X stages and the port units as
  specification, section 13.4 plans cost 101 to 299 ps in run 016, so the
  lanes are left to the placer, and make fast-check-lanes fails as
  tb/pending lists (69.1 to 82.6% of each lane's registers inside its box in
  run 022).
- Margins. Setup is met by +4.9 ps and hold by +6.4 ps in run 022.
  The ECO's LVT swap for a register ending a setup miss had nothing to
  swap on this layout. On a copy of the former layout timed 8 ps tighter
  it swapped 7 registers and closed 6 of 7 misses (run 017, section 1.5).
- Equivalence on a fault inside a slice. make fast-equiv-rtl refuted a
  known fault at the banks' write pins in 101 s, but ended inconclusive
  after its 1,800 s budget on each of three faults inside a crossbar
  slice, which make counts as a failure (run 017, section 1.4).
- Hand-off views. Through the grade's models the desc_data inputs read up
  to 4.0 ps more hold slack at FF than flat timing (desc_data[194], run
  022), so the SoC must keep that margin (integration notes, section 12.2).
- Estimates. As for release 1.1, power, IR drop and the macros' paths rest
  on the typical-only fakeram views and the stated macro power, and the
  DRC deck judged sample windows.

4 Release 1.2
=============

Release 1.2 is release 1.1's function with the clock of each of the 16
memories gated, laid out from synthesis on the grade's bank field at
680 ps (specification, section 14). It replaces release 1.1 in the chip
with the same pins, pin order, die and core, while every cell is placed
anew. Its sign-off configuration is drawknife_lp
(signoff/drawknife_lp.toml).
Release 1.2 is commit 2536e52, and the figures of this section are from
its release run, run 022.

.. image:: figures/layout_lp.png
   :width: 720

The picture shows release 1.2's routed layout of run 022, with the cells
coloured by unit and the macros named by role (``make lp-layout-figure``).

4.1 Targets and results
-----------------------

The goals in which release 1.2 differs from release 1.1, and its main
figures in run 022's sign-off, are listed below.

.. table:: Release 1.2 against its own goals (run 022)

   ==========================  ===========================  ==========================
   Figure                      Goal                         Run 022
   ==========================  ===========================  ==========================
   power, workload, typical    <= 70 mW, memories' stated   62.99 mW (release 1.1:
                               power included               114.21 mW)
   static IR drop, per rail    <= 2.44%                     0.83% (5.8 mV)
   setup slack, SS             >= 0                         +23.5 ps
   hold slack, FF              >= 0                         +5.3 ps
   read data, clk to pclk      >= 0 at 450 ps               +276.0 ps
   gate enable setup, SS       >= 0                         +108.3 ps at worst
   macro input hold, FF        >= 0                         +11.6 ps at worst
   macro clock-pin slew, TT    <= 60 ps                     42.1 ps at worst
   ==========================  ===========================  ==========================

The memories draw 32.5 mW, their views 12.1 mW of it against 65.6 mW in
release 1.1, and the rest of the block draws 30.5 mW against release
1.1's 28.2 mW. A macro's clock pin toggles in 15.4% of cycles on
the mean (make lp-activity). The figures rest on the typical-only fakeram
views and are estimates; a compiled memory gates its own clock, so its
saving would be smaller (runs/018-release-1.2-layout.rst, section 5.2).

4.2 Proof of sameness
---------------------

Release 1.2's netlist is proved equal to release 1.1's RTL with the
wrapper change applied (make lp-equiv-rtl), each gated wrapper equal to
the ungated one under the gate's cover of chip_enable (make
lp-wrapper-proof), and the cover at all 16 memories in every register
state (make lp-enable-proof), which the wrapper assertion also checks in
every simulation. A random simulation of the wrappers backs the second
proof. Two known faults fail them, and the sign-off plants both
(specification, section 14.5).

4.3 Open items
--------------

- The lanes check (make lp-check-lanes) fails on release 1.2's layout as
  on release 2.0's: 69.1 to 81.1% of each lane's registers lie in its half
  band in run 022, because only the crossbar slices are held by region.
  It is not a CI check of release 1.2.
- Hand-off views. Through release 1.2's models the desc_data inputs read
  up to 3.0 ps more hold slack at FF than flat timing (desc_data[197], run
  022), so the SoC must keep that margin (integration notes, section 13.3).
- 1,447 registers with a load enable are clocked on every edge (2.71 mW on
  the former layout of run 018). A trial that turns 1,126 of those bits
  into 207 gated groups read 58.63 mW (-2.16 mW) on that layout in the
  sign-off's power check, but it was not taken into release 1.2 and has
  had no whole sign-off (runs/018-release-1.2-layout.rst, section 5.2).

5 Recorded figures and continuous integration
=============================================

The release run records nothing, because the sign-off command refuses
--record with --release. runs/signoff.csv holds the figures that the
sign-off wrote with --record on a build of run 022's four layouts before
run 022 (runs/022-release.rst, section 1), and run 022's record check
found every one of them within its bound.

Continuous integration took 935 s (15.6 minutes) on a clean clone of
2536e52 (run 022): 26 checks passed, none failed, and the grade's lanes
check stayed open as tb/pending lists it.

6 Documents
===========

The documents are in doc/. The specification covers the architecture,
pipeline, memories, clocking, floorplan, verification, release 1.1 and
release 2.0. The interface gives the ports, formats, registers and the
outcome of every request that meets another. The design review, the
integration notes and this datasheet complete the set. runs/ holds the
table of layout runs and a record of each run that decided something.

7 Build targets
===============

The project needs the installed sign-off command ``signoff``, the
synthesis, layout, simulation and equivalence tools named in the notes in
tools/ (which give their versions and say which tool runs each step),
OpenROAD, KLayout, Verilator, Yosys and Python 3, with the ASAP7 platform
at $FLOW_HOME/platforms/asap7. The make targets are listed below.

.. table:: Make targets

   ========================  ==========================================================
   Target                    Does
   ========================  ==========================================================
   make test                 the CI checks, in four groups side by side: model, vectors
                             and sign-off function checks of releases 1.0 and 1.1 with
                             release 1.1's synthesis; the flow through routing and the
                             ECO stage of release 1.0, the floorplan check, the early
                             sign-off run, the routed-layout check and equivalence;
                             release 1.1's ECO layout, its placed-design check,
                             routed-layout and scan-enable slew checks and
                             equivalence; the grade's flow through routing, its
                             placed-design and lane checks, early sign-off and
                             equivalence; release 1.2's memory clock gate checks,
                             flow through routing, placed-design check, early
                             sign-off and equivalence. A failing check with a row
                             ci:CHECK in tb/pending counts as open
   make eco                  release 1.0: synthesis to the final routed layout
   make gds, make views      release 1.0's merged GDS and hand-off views
   make count-eco            release 1.1: patched sources, synthesis and the ECO on
                             release 1.0's routed database
   make count-gds,           release 1.1's GDS and hand-off views, the models with
   make count-views          the sign-off's derates
   make count-equiv          release 1.1's netlists proved equal to its RTL
   make signoff              the four layouts' GDS and views, the four sign-off runs
                             and the own checks on each layout (SIGNOFF_FLAGS,
                             COUNT_SIGNOFF_FLAGS, FAST_SIGNOFF_FLAGS and
                             LP_SIGNOFF_FLAGS pass --record or --release)
   make fast-route           release 2.0, the 1.6 GHz grade: synthesis at 625 ps to
                             the routed layout (fast/fast.mk); make fast-eco its ECO
   make fast-gds,            the grade's GDS and hand-off views, from its ECO
   make fast-views           layout
   make fast-equiv           the grade's newest netlist proved equal to its RTL;
                             make fast-equiv-rtl its netlist against release 1.1's RTL
   make fast-track-budget    the bank field's nets against free tracks at its cuts
   make fast-ir-estimate     the grid's static drop estimate on a placed layout
   make fast-power-sources   the grade's M9 feed points from its ECO layout, into
                             fast/power_sources.toml
   make fast-check,          the grade's placed-design check, and each lane against
   make fast-check-lanes     its planned box
   make fast-check-own       scan shift, four-state reset, update loop, SLVT share on
                             the grade's routed layout
   make lp-route,            release 1.2: synthesis at 680 ps to the routed layout on
   make lp-eco               the grade's bank field, and its ECO
   make lp-gds,              release 1.2's GDS and hand-off views, from its ECO layout
   make lp-views
   make lp-equiv             release 1.2's newest netlist proved equal to its RTL;
                             make lp-equiv-rtl its netlist against release 1.1's RTL
                             with the gated wrappers
   make test-lp-wrappers     the gated wrappers proved equal to the ungated ones, the
                             gate enables proved, and the wrappers' random simulation
   make lp-check-own         the own checks on release 1.2's layout
   runs/trial.sh FILE        one trial of run 015 to the global route and its repair
   make check-own            scan shift, four-state reset, update loop, SLVT share on
                             release 1.0; make count-check-own on release 1.1
   make check                the floorplan and scan target check; make count-check
                             on release 1.1's layout
   make layout_figure,       the layout pictures by unit of releases 1.0, 1.1 and
   count-layout-figure,      2.0; the ECO's cells on the layout
   fast-layout-figure,
   count-eco-figure
   make routed_figure        the routed layout picture of the specification (8.3)
   ========================  ==========================================================

The continuous-integration entry point is .ci/run, which runs ``make
test``. build/ holds every generated file and can be removed at any time.
