.. ==========================================================================
.. 022-release.rst
.. Release run of the 450 ps crossing bound, with its record
.. ==========================================================================

=============================================
Run 022: release of the 450 ps crossing bound
=============================================

Run 022 renews the recorded figures of the four configurations on the
layouts of runs 020 and 021 and commits them (2536e52), then runs ``make
signoff SIGNOFF_FLAGS=--release`` once in a clean clone of that commit
(build folder empty, the lock folder beside the checkout, a machine of 15
cores). The run exited 0 after 9,650 s (2 h 41 min): SIGNOFF PASS with the
release bars for drawknife (30 checks passed), drawknife_count (31),
drawknife_fast (31) and drawknife_lp (31), each report.json with release
true and nothing unrun, and the own checks passing (4 of 4) on all four
layouts. Releases 1.0, 1.1, 2.0 and 1.2 are commit 2536e52.

1 Recorded figures
==================

Run 021 failed only the record check, on the sum of the set_max_delay
bounds (max_delays_ns). The figures were renewed with ``signoff run
signoff/NAME.toml --only CHECKS --record`` on a build folder that held
run 021's four layouts (the same routed DEFs as section 3), each
configuration in a clone of its own so that no two runs wrote
runs/signoff.csv, and the four rows of changes were then joined into one
file, committed as 2536e52.

- ``--only sdc`` passed its 21 items but wrote no figure, since the sdc
  check gives none. Run 021's record had named it as the way to renew
  max_delays_ns, which was wrong. The runs of releases 1.0 and 1.1 took
  57 min each; those of the grade and release 1.2 were stopped once that
  was seen.
- ``--only exceptions,constrained`` writes max_delays_ns, timed_endpoints,
  exceptions and excepted_endpoints. It runs the same timing audit as the
  sdc check, so each run that held it took 63 to 71 min.
- ``--only slack,power,placement,routing,size`` writes the slacks, the
  power, the areas, the wire length and the synthesized cells, in 19 to 22
  min.

Releases 1.0 and 1.1 were recorded by one run of all seven checks each,
the grade and release 1.2 by one run of each kind above. The first four
runs of all seven checks shared the machine with the four sdc runs. The
grade's was killed by the kernel for want of memory (the routing check's
tiles take about 8 GB each) and a memory guard then stopped the other
three. They wrote nothing and were run again, at most two at a time. The
renewed figures are below; every other recorded figure was written again
unchanged.

.. table:: Recorded figures renewed before run 022 (was, then now)

   ================  ====================  ====================  ===================  ====================
   Figure            drawknife             drawknife_count       drawknife_fast       drawknife_lp
   ================  ====================  ====================  ===================  ====================
   max_delays_ns     0.68, 1.13            0.68, 1.13            0.625, 1.075         0.68, 1.13
   setup_slack_ns    0.00321, 0.00592      0.003351, 0.005934    0.002849, 0.004871   0.014588, 0.023469
   hold_slack_ns     0.008364, 0.008059    0.008871, 0.00806     0.0055, 0.00643      0.006222, 0.005301
   power_mw          113.715, 113.474      114.433, 114.212      121.945, 122.021     60.7887, 62.9864
   cell_area_um2     12110.3, 12290.7      12297, 12477.8        12126.5, 12142.7     12209.4, 12205.7
   wire_length_um    1.03494e6, 1.02945e6  1.05759e6, 1.05221e6  1.0345e6, 1.03401e6  1.05104e6, 1.04644e6
   timed_endpoints   67202, 67198          68242, 68238          68570, 68612         68670, 68680
   ================  ====================  ====================  ===================  ====================

Release 1.1 keeps release 1.0's margins, as its ECO must: setup 5.934
against 5.920 ps and hold 8.060 against 8.059 ps.

2 Verdicts
==========

The recipe's last lines of each sign-off and own-check part are below.

::

   SIGNOFF PASS drawknife: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: drawknife ended after 1912 s
   4 passed, 0 failed
   SIGNOFF PASS drawknife_count: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: drawknife_count ended after 4117 s
   4 passed, 0 failed
   SIGNOFF PASS drawknife_fast: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: drawknife_fast ended after 6444 s
   4 passed, 0 failed
   SIGNOFF PASS drawknife_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff: drawknife_lp ended after 8921 s
   4 passed, 0 failed
   exit 0 after 9650 s

The record check passed its 22 items in each configuration, with every
renewed figure equal to its recorded value (max_delays_ns 1.13, recorded
as 1.13).

3 Layouts
=========

Every layout equals run 021's and the build on which section 1 recorded
its figures (SHA-256 of the routed DEF, first eight digits):

.. table:: Routed DEFs of run 022

   =======  =================================  ========  ========
   Release  File                               Run 022   Run 021
   =======  =================================  ========  ========
   1.0      eco/drawknife.def                  3fdcf889  3fdcf889
   1.1      count/eco/drawknife.def            98576a4c  98576a4c
   2.0      fast/route/drawknife.def 4f871c35            4f871c35
   2.0      fast/eco/drawknife.def             e1d6fb0d  e1d6fb0d
   1.2      lp/route/drawknife.def             0a382910  0a382910
   1.2      lp/eco/drawknife.def               0a382910  0a382910
   =======  =================================  ========  ========

Release 1.2's ECO stage (fast/eco.tcl) added no port buffer and swapped
no register, and its repair found no violation, so its DEF equals the
routed one. The other ECO stages changed their layouts: release 1.0's
timing ECO started from -6.4 ps of setup and routed 1,803 nets again, and
the grade's inserted one hold buffer.

4 Figures
=========

The main figures of the four sign-offs and own checks are below.

.. table:: Main figures of run 022

   ============================  ============  ============  ============  ============
   Figure                        Release 1.0   Release 1.1   Release 2.0   Release 1.2
   ============================  ============  ============  ============  ============
   checks passed                 30            31            31            31
   setup slack, SS (ps)          +5.92         +5.93         +4.87         +23.47
   hold slack, FF (ps)           +8.06         +8.06         +6.43         +5.30
   worst pin slew, SS (ps)       260.6         260.7         237.9         271.7
   clock slew, TT (ps)           31.8          33.0          29.2          28.3
   port-register skew (ps)       20.3          23.4          16.2          14.9
   static IR drop                2.43%         2.43%         2.30%         0.83%
   power, workload               113.47 mW     114.21 mW     122.02 mW     62.99 mW
   placed cells                  81,483        82,646        76,955        77,552
   SLVT share                    21.0%         21.3%         23.3%         17.8%
   update loop, worst (ps)       +9.1          +9.0          +18.3         +25.5
   X stage, worst (ps)           +9.1          +8.8          +18.0         +27.3
   mutants caught                96.7%, 95.0%  96.7%, 95.0%  100%, 95.0%   96.7%, 95.0%
   planted faults                6 of 6        8 of 8        8 of 8        10 of 10
   own checks                    4 of 4        4 of 4        4 of 4        4 of 4
   ============================  ============  ============  ============  ============

The ECO of release 1.1 added 1,181 cells, removed 18, moved none and
routed 2,352 nets again (goals 1,400, 18, 0 and 3,500). Release 1.2's
memory gates meet their enables' setup at SS by +108.3 ps or more and the
macro inputs' hold at FF by +11.6 ps or more (make lp-gate-report on this
run's sign-off).

5 Crossing paths
================

runs/crossing_paths.py read each sign-off's timing of func at SS. Every
clk-to-pclk path meets its 450 ps bound, the read data by +266.2 ps or
more, as in run 021.

.. Generated by runs/crossing_paths.py from sign-off timing folders (func, SS).

.. table:: Paths from clk to pclk registers against their bound, func at SS

   ======  =================================  ===========================  =====  ==========  ================  ====================  =================
   Layout  End registers                      Start registers              Paths  Bound (ps)  Worst slack (ps)  Delay and setup (ps)  Launch clock (ps)
   ======  =================================  ===========================  =====  ==========  ================  ====================  =================
   1.0     u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      450.0       +309.4            140.6                 251.5 to 251.5
   1.0     u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      450.0       +300.3            149.7                 251.0 to 251.0
   1.0     u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     450.0       +281.3            168.7                 239.7 to 255.5
   1.1     u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      450.0       +309.5            140.5                 252.0 to 252.0
   1.1     u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      450.0       +300.4            149.6                 251.4 to 251.4
   1.1     u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     450.0       +281.3            168.7                 240.2 to 255.9
   2.0     u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      450.0       +275.4            174.6                 275.7 to 275.7
   2.0     u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      450.0       +326.2            123.8                 276.4 to 276.4
   2.0     u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     450.0       +266.2            183.8                 276.4 to 283.3
   1.2     u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      450.0       +296.9            153.1                 282.4 to 282.4
   1.2     u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      450.0       +279.0            171.0                 280.8 to 280.8
   1.2     u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     450.0       +276.0            174.0                 280.6 to 283.4
   ======  =================================  ===========================  =====  ==========  ================  ====================  =================

6 Views, pictures and CI
========================

After the run, in the same clone and build:

- The layout pictures were drawn again from this run's layouts (make
  count-layout-figure, fast-layout-figure, lp-layout-figure,
  routed_figure, layout_figure and count-eco-figure) and replace the
  committed ones.
- make lp-gate-report read the gates' timing from drawknife_lp's
  sign-off (section 4) and the macro clock-pin slew at TT
  (40.3 to 42.1 ps).
- make lp-check-lanes failed as tb/pending and the datasheet expect: 69.07
  to 81.11% of each lane's registers lie in its half band. CI's
  test-fast-lanes read 69.10 to 82.57% on the grade.
- The views were read back against the flat layout by the sessions of
  runs/010-views.rst (flat, then model, at SS and FF) and
  eco/count/port_compare.py: make lp-views-readback for release 1.2, the
  same four sessions of fast/port_timing.tcl by hand for the grade, and
  of eco/count/port_timing.tcl for release 1.1. Release 1.1's were read on
  the build of section 1, whose count/views Liberty files and netlist have
  the same SHA-256 as this run's. Port by port, with the flat path's
  reconvergence credit counted, the worst differences (model less flat)
  are below.

::

   release  outputs, all checks   inputs setup          inputs hold
   1.1      -0.73 to +0.16 ps     -0.04 to +0.10 ps     -0.20 to -0.03 ps
   2.0      -0.92 to +0.34 ps     -3.24 to +0.28 ps     -0.38 to +4.00 ps
   1.2      -0.80 to +0.26 ps     -2.47 to +0.16 ps     -0.26 to +3.01 ps

  Through the models of releases 2.0 and 1.2 a desc_data input reads up
  to 4.0 and 3.0 ps more hold slack at FF than flat timing
  (desc_data[194] and desc_data[197]). The integration notes, sections
  12.2 and 13.3, ask the SoC to keep that margin. Port by port figures of
  the former layouts of the grade and release 1.2 were not kept, so it is
  not known whether they read the same.

Continuous integration (.ci/run) ran on a clean clone of 2536e52 beside
the first 16 minutes of run 022, at the lowest priority and marked to be
killed first for want of memory: 26 checks passed, none failed, and
test-fast-lanes stayed open as tb/pending lists it, in 935 s. No process
was killed and the free memory stayed above 18 GB.

Continuous integration on d3ee777, which added only documents to
2536e52, failed once (exit 1). The disk that holds the builds was full,
so patch, gzip and the equivalence checker's certificates could not be
written (No space left on device), and the checks after them failed.
Build folders of earlier trials had filled it. With those removed,
.ci/run on a clean clone of d3ee777 gave 26 passed, none failed, and
test-fast-lanes open as tb/pending lists it (test-four-state passed).

7 Margins and what was not run again
====================================

- The ECO setup and hold margins of release 1.1 against release 1.0
  (+5.93 against +5.92 ps, +8.060 against +8.059 ps) hold by less than
  0.02 ps.
- The pessimism of release 1.1's models when the SoC derates them a
  second time (24.9 ps on load_ready in runs/010-views.rst) was not
  measured again on this layout; the integration notes keep only the
  estimate of about 5% of the path.
- make fast-equiv-rtl and make lp-equiv-rtl, the proofs against release
  1.1's RTL, were not run in run 022. The synthesized netlists of run 022
  equal those they proved (SHA-256 fc402197 for the grade, proved in run
  021, and 04e35327 for release 1.2, unchanged since release 1.2's own
  proof), and the sign-off's equiv and rtl checks proved each final
  netlist equal to its own RTL.
- The specification's and the design review's figures of earlier runs
  (runs 004 to 018) are figures of the former layouts and were not
  measured again.
