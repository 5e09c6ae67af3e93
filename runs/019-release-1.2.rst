.. ==========================================================================
.. 019-release-1.2.rst
.. Release 1.2 cut from one clean checkout
.. ==========================================================================

=====================================
Run 019: release 1.2, the release run
=====================================

Run 019 runs ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone
of commit c0687d5, which holds release 1.2 and its recorded figures of run
018 (runs/018-release-1.2-layout.rst). The clone's build folder started
empty, with the lock folder beside the checkout, on a machine of 15
cores.
The run exited 0 after 11,178 s (3 h 6 min): SIGNOFF PASS with the release
bars for drawknife (30 checks passed), drawknife_count (31),
drawknife_fast (31) and drawknife_lp (31), each report.json with release
true and nothing unrun, and the own checks passing (4 of 4) on all four
layouts. Release 1.2 is commit c0687d5.

1 Verdicts
==========

The recipe's last lines of each sign-off and own-check part are below.

::

   SIGNOFF PASS drawknife: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   4 passed, 0 failed
   SIGNOFF PASS drawknife_count: 31 passed; not applicable: antenna, rebuilt, levels
   4 passed, 0 failed
   SIGNOFF PASS drawknife_fast: 31 passed; not applicable: antenna, rebuilt, levels
   4 passed, 0 failed
   SIGNOFF PASS drawknife_lp: 31 passed; not applicable: antenna, rebuilt, levels
   4 passed, 0 failed
   exit 0

2 Layouts bit for bit
=====================

Every release was rebuilt from the clone's sources. The routed DEF and
database of each equal the figures listed below: releases 1.0, 1.1 and
2.0 those of run 017, and release 1.2 those of run 018's working build.

.. table:: SHA-256 of the rebuilt layouts, first eight digits (run 019)

   =======  ==================  ========  ========  ===========
   Release  File                Run 019   Earlier   Earlier run
   =======  ==================  ========  ========  ===========
   1.0      eco/drawknife.def   27254659  27254659  017
   1.0      eco/drawknife.odb   2cc7f22d  2cc7f22d  017
   1.1      count/eco DEF       1e7fe160  1e7fe160  017
   1.1      count/eco database  6d7d1ab1  6d7d1ab1  017
   2.0      fast/route DEF      f054acec  f054acec  017
   2.0      fast/eco DEF        f5bd964b  f5bd964b  017
   2.0      fast/eco database   e8effbb0  e8effbb0  017
   1.2      lp/route DEF        6e96d083  6e96d083  018
   1.2      lp/eco DEF          3f3c2eee  3f3c2eee  018
   1.2      lp/eco database     ff8c0643  ff8c0643  018
   =======  ==================  ========  ========  ===========

The GDS files are written anew on every build and differ from build to
build of the same DEF (run 017), so they are not compared.

3 Key figures
=============

Each release's figures equal its recorded ones (the record check passed
on all four). The main figures are listed below.

.. table:: Main figures of the release run (run 019)

   =======  ============  ===========  ==========  ==========
   Release  Power (mW)    Setup (ps)   Hold (ps)   Faults
   =======  ============  ===========  ==========  ==========
   1.0      113.72        +3.2         +8.4        6 of 6
   1.1      114.43        +3.4         +8.9        8 of 8
   2.0      121.95        +2.8         +5.5        8 of 8
   1.2      60.79         +14.6        +6.2        10 of 10
   =======  ============  ===========  ==========  ==========

Release 1.2 read 0.90% of static drop on its worst rail, 27.2 ps of clock
slew at TT, 17.5 ps of port skew and 78,246 placed cells, as in run 018,
and met the 70 mW goal. Releases 2.0 and 1.0 have their own period (625
and 680 ps).

4 Wall times
============

The recipe prints each part's end as seconds from its start. The grade's
and release 1.2's layouts and views were built one after the other beside
the first two sign-offs.

.. table:: Wall times of the release run (run 019)

   ===========================================  ========  =========
   Part                                         Ends (s)  Wall (s)
   ===========================================  ========  =========
   release 1.0 and 1.1 layouts, views, GDS      --        745
   drawknife sign-off                           2,613     2,613
   own checks, release 1.0                      2,636     23
   drawknife_count sign-off                     5,255     2,619
   own checks, release 1.1                      5,274     19
   grade and release 1.2 layouts, views         (beside)  --
   drawknife_fast sign-off                      7,809     2,535
   own checks, release 2.0                      7,834     25
   drawknife_lp sign-off                        10,408    2,574
   own checks, release 1.2                      10,433    25
   ===========================================  ========  =========

The recipe's seconds count from its own start, after the first row's
prerequisites; the whole command took 11,178 s. Its largest single
process held 15.2 GB. The two layouts built beside the first sign-off were done before
it ended. A power-only sign-off of release 1.1 in the working build ran
beside the first 10 minutes, and a trial layout with its power and slack
checks (run 018, section 5.2) beside the first 45; the run's other parts
had the machine to themselves.

5 Continuous integration
========================

.ci/run in a fresh clone of c0687d5 (build folder empty, nothing else
running) passed in 1,078 s (18.0 minutes), against the 30-minute aim: 25
checks passed, none failed, and test-fast-lanes open as tb/pending lists
it. The four groups ran side by side; their checks are listed below.

.. table:: CI groups on c0687d5 (run 019)

   ===============  ======  ====  =======================================
   Group            Checks  Open  Longest checks (s)
   ===============  ======  ====  =======================================
   bench            7       0     test-count-function 296, test-function
                                  267
   release 1.0/1.1  9       0     test-route 577, test-count-eco 191
   grade (2.0)      4       1     test-fast-flow 622, test-fast-early 153
   release 1.2      5       0     test-lp-flow 516, test-lp-early 149,
                                  test-lp-wrappers 113
   ===============  ======  ====  =======================================

An earlier start of the same clone was stopped by hand after a few
minutes and its processes ended before this one began.

6 What was not done or not checked
==================================

- The release run records nothing; the command refuses --record with
  --release. runs/signoff.csv holds run 018's figures of release 1.2.
- The memory figures are estimates on the typical-only fakeram views.
- The lanes check fails on release 1.2's layout as on release 2.0's, and
  is not part of the sign-off.
