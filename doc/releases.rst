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
macros on a 241.542 x 193.860 um die. Release 1.1 has 80,864 placed cells
(run 014).

Release 1.0 is the first layout and is still built by ``make``. Release
1.1 is release 1.0's routed layout with the candidate count put in by an
ECO (specification, section 12). Release 2.0, the 1.6 GHz grade, lays
release 1.1's logic out again from synthesis to close at 625 ps
(specification, section 13). Release 1.2 is release 1.1's function with the
clock of each of the 16 memories gated, laid out from synthesis on the
grade's bank field at 680 ps.

1.1 Release runs
----------------

Each release was signed off with the release bars in a clean clone of its
commit, as listed below.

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
   021  f2e688a  ``make signoff SIGNOFF_FLAGS=--release``        200 min  none: every check passed but       4 of 4    
                                                                          record (max_delays_ns) on all
                                                                          four configurations
   ===  =======  ==============================================  =======  ===============================  ==========

Run 021 is the release run of the current sources, which bound the
clk-to-pclk paths to 450 ps and move the tag array's one-match assertion
into the lane (runs 020 and 021). It laid all four releases out anew and
is not a release: the record check failed on the sum of the set_max_delay
bounds, which runs/signoff.csv held at the former bound. The releases of
this datasheet are therefore still those of runs 009 to 019, and sections
2 to 4 describe them; the README's table of the current sources gives run
021's figures.

Run 014 rebuilt release 1.0's layout bit for bit, applied the ECO, and
signed release 1.0 off again with every figure as in run 009. Its release
run was made with signoff/pending emptied at d3e1fff. Run 017 rebuilt
releases 1.0 and 1.1 bit for bit (routed DEF and database as in run 014)
and laid the grade out. The grade's lanes check stays open in tb/pending,
which did not stop the release bars (section 3.4 gives the reason). Run 019 rebuilt releases 1.0, 1.1 and 2.0 bit for bit
against run 017 and release 1.2 bit for bit against run 018.

2 Releases 1.0 and 1.1
======================

2.1 Targets and results
-----------------------

``make`` still builds release 1.0's layout bit for bit, and the ECO of
release 1.1 is a stage on it. Both releases are measured against their
targets below. Both columns come from run 014, ``make signoff
COUNT_SIGNOFF_FLAGS=--release`` in a clean clone of commit d3e1fff, and
release 1.0's figures equal run 009's.

.. table:: Targets against measured results, run 014

   ===============================  ===============  ===============  ===============  =============================
   Target                           Goal             Release 1.0      Release 1.1      Source
   ===============================  ===============  ===============  ===============  =============================
   throughput, sustained workload   >= 3.95/cycle    3.9838           3.9838           bench ``workload``
   same-context burst               1/lane/cycle     1.0000           1.0000           bench ``burst``
   latency, beat to result, less 3  <= 10 cycles     9                9                bench ``latency``, four lanes ending together
   setup slack, SS, func            >= 0 ps          +3.2             +3.4             sign-off slack
   hold slack, FF                   >= 0 ps          +8.4             +8.9             sign-off slack
   ECO setup margin against 1.0     >= +3.2 ps       --               +3.4             run 014's record
   ECO hold margin against 1.0      >= +8.4 ps       --               +8.9             run 014's record
   slew at every pin, SS            <= 320 ps        278.9 (worst)    279.9 (worst)    sign-off electrical
   update loop, routed              > 0 ps, no exc.  +22.9 (worst)    +22.9 (worst)    make check-loop
   clock slew at registers, TT      <= 60 ps         31.0             31.1             sign-off clocks
   port-register skew               <= 30 ps         10.2             12.1             sign-off clocks
   static IR drop, worst rail       <= 3%            2.43% (17.0 mV)  2.44% (17.0 mV)  sign-off ir
   power, workload, typical         recorded         113.7 mW         114.4 mW         sign-off power
   DRC and LVS                      clean            clean            clean            sign-off drc, lvs
   die area                         <= 46,826 um2    46,825.3 um2     46,825.3 um2     sign-off goals
   placed cells                     estimate         79,739           80,864           sign-off placement
   SLVT share of cells              <= 35%           20.1%            20.5%            make check-layout-figures
   scan shift, 12 chains            every chain      pass             pass             make check-scan
   no unknown control output        after reset      pass             pass             make check-reset
   coverage, lines and branches     >= 90%           100%, 100%       100%, 100%       sign-off coverage
   mutants caught                   85%, 70%         96.7%, 95.0%     96.7%, 95.0%     sign-off mutants
   planted faults caught            every fault      6 of 6           8 of 8           sign-off faults
   netlist equal to the RTL         proved           proved           proved           sign-off equiv, rtl
   ECO cells added                  <= 1,400         --               1,143            sign-off frozen, goals
   ECO cells removed, moved         <= 18, 0         --               18, 0            sign-off frozen, goals
   ECO nets rerouted                <= 3,500         --               2,434            sign-off frozen, goals
   ===============================  ===============  ===============  ===============  =============================

The throughput is the sustained rate while every lane has work, with each
candidate given to a lane when it is sent (specification, section 9.2).
The 23 lane-cycles lost in that window are explained one by one in run
010's record of lost cycles, and release 1.1 loses the same ones.

2.2 ECO stage
-------------

The ECO stage missed two targets in run 012: 33 scan-enable pins were at
546 ps of slew, and hold was at +7.7 ps against release 1.0's +8.4 ps. Run
013 mended both. New flops now join a scan enable net only within the load
that release 1.0 gives a net with the same driver cell. A timing round
after the route times the scan enable nets with scan_en free and repairs
the release 1.0 ends that lost hold margin.

The records of runs 011 and 013 give the ECO stage, where its cells went
and the worst paths through them. Run 010's record of flow timing against
sign-off derives its timing targets. Release 1.1's views and their
read-back are in run 010's record of those views and in run 014's record.

2.3 Open items
--------------

The following items of releases 1.0 and 1.1 stay open or rest on
estimates.

- Setup margin. The sign-off reads +3.4 ps at SS on an AV1 bank read into
  lane 0's source register, a path of release 1.0 that the ECO left
  alone. The flow reads such paths up to 14.4 ps better than the sign-off
  (run 010's record of flow timing against sign-off).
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

Release 2.0 is commit ac9861d. ``make signoff SIGNOFF_FLAGS=--release`` in
a clean clone of it (run 017) gave SIGNOFF PASS with the release bars for
drawknife_fast (31 checks passed, eight planted faults caught), with the
own checks passing. The figures of this section are from that run and
equal run 016's.

3.1 Layout
----------

The grade's routed layout is shown below.

.. figure:: figures/layout_fast.png
   :width: 720

   The grade's routed layout of run 016, drawn by ``make
   fast-layout-figure`` from the route stage of commit 528ced4's build

Run 017 drew the picture again from the build of ac9861d, byte for byte
the same. The crossbar slices (mauve) fill the two bank channels between
the AV1 bank columns. Lanes 0 and 1 share the north band and lanes 2 and 3
the south band, each pair interleaved in blocks, with some of lanes 1 and
3 beside the HEVC banks on the east edge. The result merge lies along the
west edge, and the state loader and arbiters lie in the passage between
the two pairs of columns.

3.2 Targets and results
-----------------------

The grade is measured against its targets below.

.. table:: Release 2.0 against its targets, run 017

   ===============================  ===============  ================================  ==============================
   Target                           Goal             Release 2.0 (run 017)             Source
   ===============================  ===============  ================================  ==============================
   setup slack, SS, func            >= 0 at 625 ps   +2.8 ps                           sign-off slack
   hold slack, FF                   >= 0 ps          +5.5 ps                           sign-off slack
   throughput, burst, latency       as release 1.1   3.9838/cycle, 1.0000, 9 cycles    bench at 0.625 ns
   slew at every pin, SS            <= 320 ps        244.8 ps (worst)                  sign-off electrical
   update loop, routed              > 0 ps, no exc.  +15.2 ps (worst lane)             make fast-check-loop
   X stage into update register     > 0 ps, no exc.  +10.5 ps (worst lane)             make fast-check-loop
   clock slew at registers, TT      <= 60 ps         26.1 ps                           sign-off clocks
   port-register skew               <= 31.25 ps      13.0 ps                           sign-off clocks
   static IR drop, worst rail       <= 2.44%         2.30% (16.1 mV)                   sign-off ir
   power, workload, typical         recorded         121.9 mW                          sign-off power
   DRC and LVS                      clean            clean, 0 router faults            sign-off drc, lvs
   pins, pin order, outline         release 1.1's    held                              sign-off frozen
   placed cells                     estimate         77,205                            sign-off placement
   SLVT share of cells              <= 35%           23.1%                             make fast-check-layout-figures
   scan shift, 12 chains            every chain      pass                              make fast-check-scan
   no unknown control output        after reset      pass                              make fast-check-reset
   coverage, lines and branches     >= 90%           100%, 100%                        sign-off coverage
   mutants caught                   85%, 70%         100%, 95.0%                       sign-off mutants
   planted faults caught            every fault      8 of 8                            sign-off faults
   netlist equal to the RTL         proved           proved                            sign-off equiv, rtl
   RTL equal to release 1.1's       proved           proved                            make fast-equiv-rtl
   lanes beside their overlays      each in its box  69 to 83% of registers inside     make fast-check-lanes
                                                     (run 016)
   ===============================  ===============  ================================  ==============================

3.3 Worst paths
---------------

The worst setup paths run from load_valid into the loader's beat count
(+2.8 to +4.8 ps), and the worst hold path from a lane's a_operand into
its tag array (+5.5 ps at FF). In the flow's own timing of the same layout
the bank read (AV1 bank 0 into lane 3's x_source) reads +10.2 ps and the
update loop +15.2 ps.

3.4 Open items
--------------

The following items of release 2.0 stay open or rest on estimates.

- Lanes beside their overlays. Only the crossbar slices are held by
  region. Holding the lanes, their X stages and the port units as
  specification, section 13.4 plans cost 101 to 299 ps in run 016, so the
  lanes are left to the placer, and make fast-check-lanes fails as
  tb/pending lists.
- Margins. Setup is met by 2.8 ps on a port path and hold by 5.5 ps. The
  flow read +4.4 ps setup on the same layout. The ECO's LVT swap for a
  register ending a setup miss had nothing to swap on this layout. On a
  copy timed 8 ps tighter it swapped 7 registers and closed 6 of 7 misses
  (run 017, section 1.5).
- Equivalence on a fault inside a slice. make fast-equiv-rtl refuted a
  known fault at the banks' write pins in 101 s, but ended inconclusive
  after its 1,800 s budget on each of three faults inside a crossbar
  slice, which make counts as a failure (run 017, section 1.4).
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
Release 1.2 is commit c0687d5. ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of that commit took 11,178 s (run 019, runs/019-release-1.2.rst):
it rebuilt releases 1.0, 1.1 and 2.0 bit for bit against run 017, laid out
release 1.2 bit for bit as in run 018, and gave SIGNOFF PASS with the
release bars for drawknife (30 checks passed), drawknife_count (31),
drawknife_fast (31) and drawknife_lp (31), with the own checks passing on
all four layouts.

.. image:: figures/layout_lp.png
   :width: 720

The picture shows release 1.2's routed layout of run 018, with the cells
coloured by unit and the macros named by role (``make lp-layout-figure``).

4.1 Targets and results
-----------------------

The goals in which release 1.2 differs from release 1.1, and its main
figures in run 018's sign-off, are listed below.

.. table:: Release 1.2 against its own goals (run 018)

   ==========================  ===========================  ==========================
   Figure                      Goal                         Run 018
   ==========================  ===========================  ==========================
   power, workload, typical    <= 70 mW, memories' stated   60.79 mW (release 1.1:
                               power included               114.43 mW)
   static IR drop, per rail    <= 2.44%                     0.90% (6.33 mV, VSS)
   setup slack, SS             >= 0                         +14.6 ps
   hold slack, FF              >= 0                         +6.2 ps
   gate enable setup, SS       >= 0                         +106.9 ps at worst
   macro input hold, FF        >= 0                         +9.1 ps at worst
   macro clock-pin slew, TT    <= 60 ps                     42.1 ps at worst
   ==========================  ===========================  ==========================

The memories' views fall from 65.6 to 12.1 mW and the rest of the block
stays at about 28.3 mW. A macro's clock pin toggles in 15.4% of cycles on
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
  on release 2.0's: 68.1 to 81.1% of each lane's registers lie in its half
  band, because only the crossbar slices are held by region. It is not a
  CI check of release 1.2.
- 1,447 registers with a load enable are clocked on every edge (2.71 mW in
  run 018). A trial that turns 1,126 of those bits into 207 gated groups
  read 58.63 mW (-2.16 mW) in the sign-off's power check, but it was not
  taken into release 1.2 and has had no whole sign-off
  (runs/018-release-1.2-layout.rst, section 5.2).

5 Recorded figures and continuous integration
=============================================

The release run records nothing, because the sign-off command refuses
--record with --release. runs/signoff.csv holds run 013's slack and area
figures of release 1.1, equal to run 014's, and run 012's others, and run
016's figures of release 2.0, equal to run 017's, and run 018's figures
of release 1.2, equal to run 019's.

Continuous integration took 1,078 s (18.0 minutes) on a clean clone of
c0687d5 (run 019), with release 1.2's group of five checks beside the
others: 25 passed, none failed, and the grade's lanes check open. Before
release 1.2's group it took 798 s (13.3 minutes) on a clean clone of
ac9861d (run 017). The bench group passed 7 checks, the layout group 9 and
the grade's group 4, with its lanes check open as tb/pending lists it.
The current sources add test-four-state to the bench group (26 checks);
run 021, section 5 lists where each check was last run on them.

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
