.. ==========================================================================
.. 014-release-1.1.rst
.. Sign-off of release 1.0 and release 1.1 from one clean checkout
.. ==========================================================================

=================================================
Run 014: releases 1.0 and 1.1 from one checkout
=================================================

Run 014 is ``make signoff COUNT_SIGNOFF_FLAGS=--release`` in a fresh clone
of commit d3e1fff, with build/ a new empty folder, on a machine of 15
cores. make rebuilt release 1.0's layout, applied the ECO of run 013 to it,
wrote both releases' GDS and views and release 1.1's vectors, and then ran
in turn the whole sign-off of release 1.0 (signoff/drawknife.toml), the
own checks on its layout, the whole sign-off of release 1.1 with the
release bars (signoff/drawknife_count.toml --release), and the own checks
on the ECO layout. signoff/pending was empty.

1 Layouts built
===============

.. table:: Files built by run 014 (SHA-256, first 8 digits)

   ===============================  ========  ===================================
   File                             SHA-256   Same as
   ===============================  ========  ===================================
   build/eco/drawknife.def          27254659  runs 008, 009 and 012 (release 1.0)
   build/eco/drawknife.odb          2cc7f22d  runs 009 and 012
   build/gds/drawknife.gds          0e024f95  --
   build/count/eco/drawknife.def    1e7fe160  run 013, try f
   build/count/eco/drawknife.odb    6d7d1ab1  run 013, try f
   build/count/gds/drawknife.gds    2acb84e2  --
   ===============================  ========  ===================================

The ECO stage took 404 s on 8 threads, and its reports equal run 013's
(timing_round.rpt, scan_enable.rpt: no pin over its limit with scan_en
free).

2 Release 1.0
=============

The whole sign-off of release 1.0 ended as below (one line per check;
notes left out).

::

   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     6 of 6 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  electrical   13 of 13 items passed, 601 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 1714 s
   PASS  power        4 of 4 items passed, 1750 s
   PASS  ir           2 of 2 items passed, 2225 s
   PASS  drc          3 of 3 items passed, 2668 s
   PASS  mutants      2 of 2 items passed, 2742 s
   PASS  exceptions   3 of 3 items passed, 4468 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 476 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drawknife: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 009's: setup +3.21 ps at SS, hold +8.364 ps at FF
(pwdata[0]), throughput 3.9838, 79,739 placed cells, 12,110.3 um2 of
cells, 113.72 mW, IR drop 2.43% (17.0 mV), clock slew 31.0 ps at TT, port
skew 10.2 ps, mutants 96.7% and 95.0%, coverage 100% and 100%. The six
planted faults were caught. The own checks passed 4 of 4 (scan shift
through 12 chains, reset, update loop, SLVT share 20.1%).

3 Release 1.1
=============

The whole sign-off of release 1.1 with the release bars ended as below
(one line per check; notes left out).

::

   PASS  size         2 of 2 items passed, 130 s
   PASS  placement    4 of 4 items passed, 185 s
   PASS  bench        16 of 16 items passed, 321 s
   PASS  coverage     6 of 6 items passed, 686 s
   PASS  frozen       5 of 5 items passed, 809 s
   PASS  equiv        6 of 6 items passed, 922 s
   PASS  rtl          6 of 6 items passed, 935 s
   PASS  lvs          7 of 7 items passed, 1152 s
   PASS  electrical   13 of 13 items passed, 1549 s
   PASS  slack        36 of 36 items passed, 1565 s
   PASS  gatesim      24 of 24 items passed, 1802 s
   PASS  power        4 of 4 items passed, 2357 s
   PASS  routing      6 of 6 items passed, 2989 s
   PASS  ir           2 of 2 items passed, 3037 s
   PASS  drc          3 of 3 items passed, 3321 s
   PASS  mutants      2 of 2 items passed, 3388 s
   PASS  exceptions   3 of 3 items passed, 5976 s
   PASS  clocks       16 of 16 items passed, 5978 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 467 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drawknife_count: 31 passed; not applicable: antenna, rebuilt, levels

report.json gives release true, verdict PASS and no check left unrun. The
figures against run 012 (the first recording run of release 1.1) and
release 1.0:

.. table:: Sign-off figures of release 1.1, runs 012 and 014

   ============================  ==================  ===================  ===================
   Figure                        Run 012             Run 014              Release 1.0
   ============================  ==================  ===================  ===================
   setup slack, SS               +3.364 ps           +3.351 ps            +3.21 ps
   hold slack, FF                +7.652 ps           +8.871 ps            +8.364 ps
   worst hold end, FF            token_held[0]/SI    apb_write_data[3]/D  apb_write_data[0]/D
   slew pins over 320 ps         33 (546 ps)         0 (279.9 ps worst)   0 (278.9 ps worst)
   throughput                    3.9838              3.9838               3.9838
   clock slew, TT                31.1 ps             31.1 ps              31.0 ps
   port-register skew            12.6 ps             12.1 ps              10.2 ps
   IR drop                       2.44% (17.0 mV)     2.44% (17.0 mV)      2.43% (17.0 mV)
   power                         114.43 mW           114.43 mW            113.72 mW
   placed cells                  80,916              80,864               79,739
   cell area                     12,302.6 um2        12,297.0 um2         12,110.3 um2
   cells added, removed, moved   1,195, 18, 0        1,143, 18, 0         --
   nets rerouted                 2,481               2,434                --
   mutants caught                96.7%, 95.0%        96.7%, 95.0%         96.7%, 95.0%
   coverage                      100%, 100%          100%, 100%           100%, 100%
   planted faults                8 of 8              8 of 8               6 of 6
   ============================  ==================  ===================  ===================

The setup path is release 1.0's own (AV1 bank 6 into lane 0's
x_source[136]), which the ECO left alone; the hold margin is now above
release 1.0's. The own checks on the ECO layout passed 4 of 4: scan shift
through the 12 chains (1,248 flops in chain 0, 1,247 in the others, chains
1 to 11 inverting), the four-state reset, the update loop (+22.9 ps worst,
lane 3) and the SLVT share (20.5% of 35%).

The command refuses --record together with --release, so this run
recorded no figures; runs/signoff.csv holds run 013's slack and area
figures of release 1.1 (equal to run 014's) and run 012's others, which
the record check found within its bounds.

4 Views of release 1.1
======================

make signoff wrote release 1.1's views from the ECO layout, each corner in
a session of its own, with the sign-off's derates in the models (record
010-views). They were read back once more on this layout with the
sessions of record 010-views, section 4 (eco/count/port_timing.tcl, flat
and model at SS and FF, on 2 threads), and eco/count/port_compare.py:

::

   corner ports   check   count   min. ps   max. ps  worst port
   ss     inputs  setup     414     -0.68     +0.15  desc_data[255]
   ss     inputs  hold      414     -0.18     -0.09  pwdata[0]
   ss     outputs setup     105     -0.74     -0.27  desc_ready
   ss     outputs hold      105     -0.43     +0.17  desc_ready
   ff     inputs  setup     414     -0.08     +0.08  desc_valid
   ff     inputs  hold      414     -0.13     -0.06  desc_data[190]
   ff     outputs setup     105     -0.44     -0.19  desc_lane_ready[3]
   ff     outputs hold      105     -0.26     +0.14  load_ready

Port by port, with the flat path's reconvergence credit counted, the
models read within 0.74 ps of flat timing, as in record 010-views. The
reset inputs are not compared through the models, as before. The credit
itself reads 10.7 ps at SS here against 16.6 ps in record 010-views, since
the flat session picks another reference register for the port budgets
on this layout.

5 Continuous integration
========================

``.ci/run`` on a clean clone of d3e1fff, beside run 014 on the same
machine, passed 16 of 16 checks in about 31 minutes, the ECO stage
(test-count-eco) taking 390 s of it. The commits after d3e1fff change
documents, figures and runs/signoff.csv only.
