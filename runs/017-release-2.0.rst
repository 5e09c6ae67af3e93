.. ==========================================================================
.. 017-release-2.0.rst
.. Release 2.0 cut from one clean checkout, after five mends
.. ==========================================================================

=====================================================
Run 017: release 2.0, mends and the release run
=====================================================

Run 017 mends five faults left by run 016 (the README's picture, readers
that took a missing report for zero, the grade's feed points, an
equivalence check never seen to refute, and an LVT swap that had never
acted), then runs ``make signoff SIGNOFF_FLAGS=--release`` once in a
clean clone of commit ac9861d, which holds the mends. The mends were tried
in the working build folder at the same content (commits e599400 to
ac9861d), on a machine of 15 cores.

1 Mends
=======

1.1 Readers of reports
----------------------

flow/report_routing.tcl counted router violations in drc.rpt only if the
file existed, so a route with no report read as 0 faults (release 1.0's
route and ECO stages, release 1.1's layout script and the grade's stages
all source it). The router writes its report on every route, an empty
file on a clean one (seen on each route stage of this run), so the reader
now stops the stage when the report is missing or unreadable, when a line
is not one of the router's three forms, or when violations and their
boxes differ in number.

flow/, eco/, fast/, checks/ and tools/ were then searched, with the
Makefile and the make includes, for every reader that turns a file into a
count, a figure or a verdict. The patterns were guards and fallbacks
(``file exists``, ``file readable``, ``catch``, ``|| true``,
``2>/dev/null``, ``test -f``, ``.get(``), reads (``open``, ``gets``,
``read_*``), text pipelines (grep, sed, awk and awk END blocks) and line
matchers (``regexp``, ``string match``, ``re.match``), each hit read in
its context. The readers below took a missing or unparsed input as zero
or as a pass and were mended.

.. table:: Readers mended

   ==================================  =============================================  ========
   Reader                              What a bad input did before                    Commit
   ==================================  =============================================  ========
   flow/report_routing.tcl             no drc.rpt read as 0 router violations         e599400
   checks/loop_setup.tcl               an SDC cut inside a command lost it; an SDC    2d422f3
                                       with no command had nothing to check
   checks/loop_exceptions.tcl          no loop register or sink gave an empty cone    2d422f3
                                       that passed every probe; a disabled arc on
                                       an object of another type read as no hit
   flow/port_timing.tcl                an unparsed port line ended the port list,     2c920f5
                                       so later ports were dropped
   eco/count/scan_enable_slew.tcl      a report of another form counted 0 pins over   911ce48
   eco/count/port_compare.py           a missing group read as "no path"; a bad       03422df
                                       file gave a traceback
   Makefile, global_route recipe       a log without the congestion report left an    fdea60f
                                       empty overflow report and passed
   ==================================  =============================================  ========

Every other reader found was judged right as it stands: the routed-layout
and scan-enable awk checks need each count exactly once, the scan shift,
reset, gate-file and SLVT-share checks fail on a missing file or result
line, the floorplan, supply, view, derate, IR-estimate and track-budget
scripts already stop on missing or unparsed input, the grep lines of the
recipes fail when nothing matches, and the choice of the newest database
by ``file exists`` is not a reading. Two were left as they are.
eco/count/cones.py skips netlist lines it does not recognize, but it is
not a check: its output places release 1.1's new cells, and that layout
is held by the SHA-256 of section 1.2 and by make count-equiv. flow/gds.py
reads the DEF's macro names to write the GDS, which must not change.

runs/017-trials/readers.sh feeds each mended reader a missing input and a
garbled one (cut short or with a line of another form) and fails if any
of them is accepted. Its run on the placed database of this build:

::

   reader                     case      status   first line of the error
   flow/report_routing        missing   exit 1   report_routing: no readable router report .../routing/missing/drc.rpt
   flow/report_routing        garbled   exit 1   report_routing: 1 violations but 0 boxes in .../routing/truncated/drc.rpt
   flow/report_routing        unparsed  exit 1   report_routing: unparsed line in .../routing/unparsed/drc.rpt: 12 violat...
   checks/loop_exceptions     missing   exit 1   couldn't open ".../loop/none.sdc": no such file or directory
   checks/loop_exceptions     garbled   exit 1   check-loop: .../loop/truncated.sdc ends inside the command of li...
   flow/port_timing           missing   exit 1   couldn't open ".../views/drawknife.v": no such file or directory
   flow/port_timing           garbled   exit 1   port_timing: the port declarations of .../views/drawknife.v do not...
   flow/port_timing           unparsed  exit 1   port_timing: unparsed port declaration in .../views/drawknife.v
   eco/count/scan_enable_slew missing   exit 1   couldn't open ".../scan/scan_enable_shift_ss.rpt": no such file...
   eco/count/scan_enable_slew garbled   exit 1   scan_enable_slew: unparsed line in .../scan/scan_enable_shift_ss.rp...
   eco/count/port_compare.py  missing   exit 1   port_compare.py: cannot read .../compare/model_ff.rpt: No such file...
   eco/count/port_compare.py  garbled   exit 1   port_compare.py: model_ff.rpt and flat_ss.rpt list different port groups
   Makefile:global_route      missing   exit 1   sed: can't read .../global_route/global_route.log: No such file...
   Makefile:global_route      garbled   exit 1   global_route: no whole congestion report in .../global_route.log
   exit 0

The Tcl readers already failed at ``open`` on a missing file; the mends
add the garbled and unparsed cases. The empty-cone branch of the loop
check was not exercised, since no database without the loop registers
was at hand. Each mended reader passed on its real input in the builds of
this run.

1.2 Releases 1.0 and 1.1 bit for bit
------------------------------------

The mended route report and scan-enable reader are inputs of release
1.0's clock-tree, route and ECO stages and of release 1.1's ECO stage, so
all of them ran again. Their layouts equal run 014's.

.. table:: Layouts of releases 1.0 and 1.1 (SHA-256, first 8 digits)

   ===============================  =========  =========  ============
   File                             Run 014    Run 017    Same
   ===============================  =========  =========  ============
   build/eco/drawknife.def          27254659   27254659   yes
   build/eco/drawknife.odb          2cc7f22d   2cc7f22d   yes
   build/count/eco/drawknife.def    1e7fe160   1e7fe160   yes
   build/count/eco/drawknife.odb    6d7d1ab1   6d7d1ab1   yes
   ===============================  =========  =========  ============

The figures are those of the working build and of the release clone
(section 3), which agree. The GDS files differ from run 014's in their
header only (the merge writes the date), so they are not compared.

1.3 The grade's feed points
---------------------------

make fast-power-sources runs release 1.0's generator
(flow/power_sources.tcl) on the grade's ECO database and writes
fast/power_sources.toml. Its 40 points equal release 1.1's, point for
point, because the grade keeps release 1.1's M9 straps (the grid changes
only on M5 and M6). signoff/drawknife_fast.toml now names the grade's
own file as their source; the IR figure of run 016 stands.

1.4 Equivalence against release 1.1, seen to fail
-------------------------------------------------

tools/trials/equiv_wrong_copy.sh makes the grade's sources in a build
folder of its own, applies a known fault, synthesizes and runs make
fast-equiv-rtl, and passes only when the proof ends as not equivalent
with a difference in its report.

.. table:: The grade's equivalence job against release 1.1's RTL

   ===============================================  =========  ===============================
   Copy of the grade's RTL                          Wall time  Outcome (exit status)
   ===============================================  =========  ===============================
   as built                                         25 s       equivalent (0)
   slice select index turned (run 016)              1,800 s    inconclusive, budget (2)
   bit 0 of bank 0 dropped from the west slice      1,802 s    inconclusive, budget (2)
   bit 231 of bank 0 dropped from the west slice    1,802 s    inconclusive, budget (2)
   bit 0 dropped from the loader's write word       101 s      not equivalent (1), difference
                                                               at g_av1_bank[0] wd_in[0]
   ===============================================  =========  ===============================

make fails on each wrong copy, but on the slice's three it fails only
because an undecided proof is a failure: the proof compares free
registers from reset, and a slice's word reaches a compared point (an
output or a macro pin) only after a descriptor has been dispatched, a
bank granted and its read returned. No difference had been found when
the budget ran out (65,697 points undecided, the search not reached). The
loader's write word reaches the banks' write-data pins one register after
the load port, and the proof refuted it in 101 s with a trace of 20
frames. The slice's faults stay recorded as inconclusive (design review
BF-6).

1.5 The ECO's LVT swap
----------------------

The swap of fast/eco.tcl had never acted, and as written it looked up a
cell for every late end, which an end at an output port does not have.
It now stands in fast/lvt_swap.tcl: the late ends are read out before any
swap, since a new search may free the last one's path ends. Ends without a
register are passed over, a swap that gains no setup or leaves a hold
miss is taken back, and the slack before and after goes into eco.rpt.
runs/017-trials/lvt_swap.tcl runs it on the grade's ECO layout with clk's
setup uncertainty raised by 8 ps (20 to 28 ps), which leaves 7 late ends:

::

   setup ends below 0 ps: 7
   worst slack before swaps      setup -3.6 ps  hold 6.5 ps
   register to LVT: u_loader.beat_count\[2\]$_DFFE_PP_ (SDFHx2_ASAP7_75t_R) setup -3.6 to -1.5 ps
   register to LVT: u_loader.beat_count\[4\]$_DFFE_PP_ (SDFHx3_ASAP7_75t_R) setup -3.3 to 4.4 ps
   register to LVT: u_loader.beat_count\[5\]$_DFFE_PP_ (SDFHx3_ASAP7_75t_R) setup -3.2 to 4.5 ps
   register to LVT: u_loader.beat_count\[3\]$_DFFE_PP_ (SDFHx2_ASAP7_75t_R) setup -1.8 to 4.6 ps
   register to LVT: u_loader.beat_count\[1\]$_DFFE_PP_ (SDFHx3_ASAP7_75t_R) setup -1.1 to 6.4 ps
   register to LVT: u_loader.beat_count\[6\]$_DFFE_PP_ (SDFHx2_ASAP7_75t_R) setup -1.0 to 6.4 ps
   register to LVT: u_loader.load_short_event$_SDFF_PP0_ (SDFHx2_ASAP7_75t_R) setup -0.1 to 5.8 ps
   registers to LVT: 7
   worst slack after swaps       setup -1.4 ps  hold 6.5 ps
   setup ends below 0 ps: 1

Seven registers were swapped and six of the seven misses closed. The
loader's beat_count[2] gained 2.1 ps and still misses. Hold stayed at
+6.5 ps. The trial writes nothing back. On the grade's own layout the ECO stage finds no
late end (setup +1.2 ps in the stage's timing before extraction) and
swaps nothing, as in run 016.

1.6 The README's picture
------------------------

The README showed doc/figures/layout_fast.png twice, the second time with
run 015's caption. It now shows it once, with a caption for what it
shows. make fast-layout-figure on this run's build drew the same file
byte for byte, so the grade's routed layout equals run 016's.

2 Continuous integration
========================

.ci/run on a fresh clone of ac9861d took 798 s (13.3 minutes) and passed:
20 checks passed, none failed, and the grade's lanes check was open as
tb/pending lists it.

.. table:: make test on ac9861d, by group

   =========  =================================================  ===================
   Group      Checks                                             Result
   =========  =================================================  ===================
   bench      model, vectors and sign-off function checks of     7 passed
              releases 1.0 and 1.1, release 1.1's synthesis
   layout     release 1.0's flow to the ECO stage, floorplan,    9 passed
              early sign-off, route and equivalence; release
              1.1's ECO, placed-design, route and equivalence
   grade      the grade's flow through routing, placed-design    4 passed, 1 open
              check, early sign-off, equivalence; lanes check    (test-fast-lanes)
   =========  =================================================  ===================

The grade's flow check took 443 s, the longest of any one check.

3 The release run
=================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of
commit ac9861d beside the shared folder, with no build folder, and ended
with exit 0 after 8,214 s. It rebuilt releases 1.0 and 1.1 and laid the
grade out from synthesis, then gave SIGNOFF PASS for all three with the
release bars, and the own checks passed 4 of 4 on each layout.
report.json of each run gives release true, verdict PASS and no check
left unrun.

::

   SIGNOFF PASS drawknife: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS drawknife_count: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS drawknife_fast: 31 passed; not applicable: antenna, rebuilt, levels

The grade's run, one line per check (notes left out):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  crossings    6 of 6 items passed, 305 s
   PASS  frozen       3 of 3 items passed, 334 s
   PASS  coverage     6 of 6 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  macros       11 of 11 items passed, 491 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  parasitics   3 of 3 items passed, 512 s
   PASS  slack        36 of 36 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  corners      11 of 11 items passed, 528 s
   PASS  routing      6 of 6 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1084 s
   PASS  power        4 of 4 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  mutants      2 of 2 items passed, 1525 s
   PASS  exceptions   3 of 3 items passed, 2329 s
   PASS  clocks       16 of 16 items passed, 2330 s
   PASS  constrained  19 of 19 items passed, 2330 s
   PASS  sdc          21 of 21 items passed, 2331 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 270 s
   PASS  record       22 of 22 items passed, 0 s

The release bars did not refuse the run for the project's own lanes
check, which stays open in tb/pending (section 4).

3.1 Layouts
-----------

The table below gives the SHA-256 of the files that the release run
built, releases 1.0 and 1.1 against run 014's.

.. table:: Files built by the release run (SHA-256, first 8 digits)

   ===============================  ========  =====================================
   File                             SHA-256   Same as
   ===============================  ========  =====================================
   build/eco/drawknife.def          27254659  run 014 (release 1.0)
   build/eco/drawknife.odb          2cc7f22d  run 014
   build/count/eco/drawknife.def    1e7fe160  run 014 (release 1.1)
   build/count/eco/drawknife.odb    6d7d1ab1  run 014
   build/fast/route/drawknife.def   f054acec  the working build of section 1
   build/fast/eco/drawknife.def     f5bd964b  the working build of section 1
   build/fast/eco/drawknife.odb     e8effbb0  the working build of section 1
   build/gds/drawknife.gds          04f4b660  --
   build/count/gds/drawknife.gds    2cc2d969  --
   build/fast/gds/drawknife.gds     549447e7  --
   ===============================  ========  =====================================

The GDS files differ from build to build of the same DEF (release 1.0's
was 0e024f95 in run 014 and dff1e84c in this run's working build), so
they are not compared. Run 016 recorded no SHA-256 of the grade's files;
its picture and every sign-off figure below equal this run's.

3.2 Figures
-----------

Releases 1.0 and 1.1 gave every figure of run 014 (setup +3.21 and
+3.35 ps at SS, hold +8.36 and +8.87 ps at FF, IR drop 2.43% and 2.44%,
113.72 and 114.43 mW). The grade's figures equal run 016's, as the table
shows.

.. table:: Sign-off of release 2.0, runs 016 and 017

   ==============================  ==================  ==================
   Figure                          Run 016             Run 017, release
   ==============================  ==================  ==================
   setup slack, SS, func           +2.8 ps             +2.8 ps
   hold slack, FF                  +5.5 ps             +5.5 ps
   static IR drop, worst rail      2.30% (16.1 mV)     2.30% (16.1 mV)
   power, workload, typical        121.9 mW            121.9 mW
   clock slew at registers, TT     26.1 ps             26.1 ps
   port-register skew, clk         13.0 ps             13.0 ps
   placed cells, cell area         77,205, 12,127 um2  77,205, 12,127 um2
   coverage, lines and branches    100%, 100%          100%, 100%
   mutants caught                  100%, 95.0%         100%, 95.0%
   planted faults                  8 of 8              8 of 8
   ==============================  ==================  ==================

The mutation check's surviving control mutant (102) is again release
1.0's mutant 101 of specification 11.1, the EV parity compare in X. The
own checks passed on the grade's layout: scan shift through all 12
chains (1,248 flops in chain 0, true, and 1,247 in each of chains 1 to
11, inverting), every control output known after reset, the update loop
at +15.2 to +17.1 ps and the X stage into the update register at +10.5
to +16.3 ps in each lane, and 23.1% SLVT cells, as in run 016.

3.3 Wall time
-------------

The recipe now builds the grade's layout and views beside the first two
sign-offs and prints the time of each part. The parts took the times
below, on 15 cores.

.. table:: Wall time of make signoff, run 017

   ===============================================  ========
   Part                                             Time
   ===============================================  ========
   release 1.0: synthesis to GDS and views          476 s
   release 1.1: vectors, ECO, GDS and views         236 s
   release 1.0's sign-off (drawknife)               2,395 s
   release 1.0's own checks                         22 s
   release 1.1's sign-off (drawknife_count)         2,417 s
   release 1.1's own checks                         28 s
   the grade, synthesis to GDS and views (beside    633 s
   release 1.0's sign-off, so no wait)
   the grade's sign-off (drawknife_fast)            2,615 s
   the grade's own checks                           26 s
   whole recipe                                     8,214 s
   ===============================================  ========

The grade's clock tree took 138 s, its route 317 s and its ECO 67 s.
runs/signoff.csv is unchanged, since the command refuses --record with
--release; its drawknife_fast row is run 016's, which the record check
found within its bounds.

4 What is open
==============

- Lanes beside their overlays. make fast-check-lanes stays open in
  tb/pending with run 016's figures (69 to 83% of each lane's registers
  in its half band), because holding the lanes as specification 13.4
  plans cost 101 to 299 ps in run 016.
- Equivalence on a slice's fault. The grade's equivalence job against
  release 1.1 refuted a fault at the banks' write pins, but ended
  inconclusive on each of three faults inside a slice (section 1.4), so
  make fails there only because an undecided proof is a failure.
- The LVT swap has acted only on a copy timed 8 ps tighter; the grade's
  own layout had no late end for it.
- The loop check's empty-cone branch has not been seen to fail on a real
  database.
