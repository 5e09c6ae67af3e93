.. ==========================================================================
.. 021-release-run.rst
.. Release run of the current sources, with the 450 ps crossing bound
.. ==========================================================================

===================================================
Run 021: release run of the 450 ps crossing bound
===================================================

Run 021 runs ``make signoff SIGNOFF_FLAGS=--release`` once in a clean
clone of commit f2e688a (build folder empty, the lock folder beside the
checkout, a machine of 15 cores). f2e688a holds the sources of run 020:
the clk-to-pclk bound of 450 ps and the one-match assertion in the lane.
The run exited 2 after 12,009 s (3 h 20 min). Every sign-off that ended
(drawknife, drawknife_count, drawknife_fast, drawknife_lp) failed only the
record check, as section 1 shows, and the own checks passed on each layout.
No configuration is signed off, so run 021 makes no release.

Two earlier starts do not count. The first, of 22ecf36, was stopped by
hand once its first lock check failed, because a locked limits file
(signoff/drawknife_fast_lp.limits.toml) had been added to the lock and not
copied in (70fa18d copies it). In the second, of 70fa18d, the first
sign-off was killed by the kernel for want of memory after 365 s, while a
CI run and two sign-off runs of the former layouts shared the machine, and
CI found that Yosys can't read the implication in the one-match assertion
(f2e688a mends it). Run 021 had the machine to itself apart from the side
runs listed in section 5.

1 Verdicts
==========

The recipe's last lines of each sign-off and own-check part are below.

::

   SIGNOFF FAIL drawknife (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   4 passed, 0 failed
   SIGNOFF FAIL drawknife_count (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   4 passed, 0 failed
   SIGNOFF FAIL drawknife_fast (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   4 passed, 0 failed
   SIGNOFF FAIL drawknife_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   4 passed, 0 failed
   exit 2 after 12009 s

The record check's failing item is the same in every configuration: the
sum of the set_max_delay bounds (max_delays_ns), which runs/signoff.csv
held at the former bound (0.68 ns; 0.625 ns for the grade) and which is
now 1.13 ns (1.075 ns). No other recorded figure moved by more than 2%.

2 Layouts
=========

Each layout is new, and equals the working build of run 020 that made it
first (SHA-256 of the routed DEF, first eight digits):

::

   release 1.0  eco/drawknife.def  run 021 3fdcf889  run 020 3fdcf889
   release 1.1  count/eco/drawknife.def  run 021 98576a4c  run 020 98576a4c
   release 2.0  fast/eco/drawknife.def  run 021 e1d6fb0d  run 020 e1d6fb0d
   release 1.2  lp/eco/drawknife.def  run 021 0a382910  run 020 0a382910

3 Figures
=========

The main figures of the four sign-offs and own checks are below.

.. table:: Main figures of run 021

   ============================  ============  ============  ============  ============
   Figure                        Release 1.0   Release 1.1   Release 2.0   Release 1.2
   ============================  ============  ============  ============  ============
   sign-off verdict              FAIL: record  FAIL: record  FAIL: record  FAIL: record
   checks passed                 29            30            30            30
   setup slack, SS (ps)          +5.9          +5.9          +4.9          +23.5
   hold slack, FF (ps)           +8.1          +8.1          +6.4          +5.3
   read data against bound (ps)  +281.3        +281.3        +266.2        +276.0
   worst pin slew, SS (ps)       260.6         260.7         237.9         271.7
   clock slew, TT (ps)           31.8          33.0          29.2          28.3
   port-register skew (ps)       20.3          23.4          16.2          14.9
   static IR drop                2.43%         2.43%         2.30%         0.83%
   power, workload               113.47 mW     114.21 mW     122.02 mW     62.99 mW
   placed cells                  81,483        82,646        76,955        77,552
   SLVT share                    21.0%         21.3%         23.3%         17.8%
   update loop, worst (ps)       +9.1          +8.8          +18.0         +25.5
   planted faults                6 of 6        8 of 8        8 of 8        10 of 10
   own checks                    4 of 4        4 of 4        4 of 4        4 of 4
   ============================  ============  ============  ============  ============

4 The crossing paths before and after
=====================================

runs/crossing_paths.py reads each sign-off's timing of func at SS
(sta.tsv) and lists the paths from clk registers to pclk registers. Before
the mend they were timed by ``signoff run ... --only slack`` on the
released layouts, rebuilt bit for bit from 59d44b1 (routed DEF 27254659,
1e7fe160, f5bd964b and 3f3c2eee), against the former bound of one clk
period. After the mend they are run 021's. In each table the delay with
setup is the bound less the worst slack, and the launch clock is the
spread of the launching registers' clock arrivals.

Before, the released layouts:

.. Generated by runs/crossing_paths.py from sign-off timing folders (func, SS).

.. table:: Paths from clk to pclk registers against their bound, func at SS

   ============  =================================  ===========================  =====  ==========  ================  ====================  =================
   Layout        End registers                      Start registers              Paths  Bound (ps)  Worst slack (ps)  Delay and setup (ps)  Launch clock (ps)
   ============  =================================  ===========================  =====  ==========  ================  ====================  =================
   1.0, 5638d9c  u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      680.0       +523.9            156.1                 259.6 to 259.6
   1.0, 5638d9c  u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      680.0       +521.9            158.1                 264.6 to 264.6
   1.0, 5638d9c  u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     680.0       +510.5            169.5                 259.2 to 264.6
   1.1, d3e1fff  u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      680.0       +523.9            156.1                 260.2 to 260.2
   1.1, d3e1fff  u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      680.0       +521.9            158.1                 265.2 to 265.2
   1.1, d3e1fff  u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     680.0       +508.1            171.9                 259.8 to 265.2
   2.0, ac9861d  u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      625.0       +471.3            153.7                 270.1 to 270.1
   2.0, ac9861d  u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      625.0       +461.4            163.6                 270.0 to 270.0
   2.0, ac9861d  u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     625.0       +446.2            178.8                 266.7 to 270.8
   1.2, c0687d5  u_apb_regs.u_ack_sync.stage        u_core_regs.core_ack         1      680.0       +516.8            163.2                 282.6 to 282.6
   1.2, c0687d5  u_apb_regs.u_flag_sync.stage       u_core_regs.core_reset_flag  1      680.0       +526.3            153.7                 282.6 to 282.6
   1.2, c0687d5  u_apb_regs.u_read_data_sync.stage  u_core_regs.core_read_data   32     680.0       +500.0            180.0                 282.5 to 293.1
   ============  =================================  ===========================  =====  ==========  ================  ====================  =================

After, run 021:

.. Generated by runs/crossing_paths.py from sign-off timing folders (func, SS) of run 021.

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

The read data reaches its first synchronizer stage within 169 to 184 ps
of its launch in every layout, before and after, so no layout came near
either bound; the mend is in what a layout is allowed, not in what these
layouts do.

5 Side runs and wall times
==========================

The recipe printed each part's end as seconds from its start:

::

   signoff: drawknife ended after 2792 s
   signoff: check-own ended after 2820 s
   signoff: drawknife_count ended after 5608 s
   signoff: count-check-own ended after 5630 s
   signoff: the grade's layout and views ended after 5630 s
   signoff: drawknife_fast ended after 8242 s
   signoff: fast-check-own ended after 8266 s
   signoff: release 1.2's layout and views ended after 8266 s
   signoff: drawknife_lp ended after 11167 s
   signoff: lp-check-own ended after 11188 s

Beside the run, with low priority: the sign-off's slack check of the
released layouts for section 4 (until 01:43 UTC), make fast-equiv-rtl on
the grade's new netlist (exit 0 after 29 s: equal to release 1.1's RTL),
CI's four release 1.1 layout checks on run 020's equal build, and
``signoff run ... --only sdc --record`` on run 020's equal builds of each
configuration, to renew max_delays_ns. None of them renewed it. The first tries for drawknife and drawknife_fast reached their own 3,000 s time-out inside the sign-off's timing audit, and the later tries of all four configurations were stopped by the side runs' memory guard at 03:25 UTC, when under 6 GB were free. runs/signoff.csv is therefore unchanged, and renewing max_delays_ns with --record comes before the next release run.

CI has had no whole run on f2e688a. Its checks were last run as below.

- A clean clone of 70fa18d (.ci/run, beside the second start, stopped by
  hand before its end): 21 passed (count-synth, test-model, test-vectors,
  test-function, count-test-model, count-test-vectors,
  test-count-function, test-four-state, test-flow, test-floorplan,
  test-early, test-route, test-equiv, test-fast-flow, test-fast-floorplan,
  test-fast-early, test-fast-equiv, test-lp-flow, test-lp-floorplan,
  test-lp-early, test-lp-equiv), test-fast-lanes open as tb/pending lists
  it, and test-lp-wrappers failed: Yosys refused the assertion's
  implication in make lp-enable-proof, which f2e688a mends.
- At f2e688a in the working build: test-four-state (8 of 8), make
  lp-enable-proof (16 of 16 proved) and the function checks of
  test-function (lock, design, bench, coverage, mutants) passed.
- test-count-eco, test-count-floorplan, test-count-route and
  test-count-equiv passed on run 020's build of release 1.1, which equals
  run 021's (routed DEF 98576a4c).
- The wrapper proofs and simulation of test-lp-wrappers passed at
  70fa18d; the wrappers are unchanged since.
