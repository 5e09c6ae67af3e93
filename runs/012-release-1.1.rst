.. ==========================================================================
.. 012-release-1.1.rst
.. Sign-off of release 1.0 and of the release 1.1 ECO
.. ==========================================================================

=============================================
Run 012: sign-off of releases 1.0 and 1.1
=============================================

Run 012 began as ``make signoff COUNT_SIGNOFF_FLAGS="--release --record"``
in a fresh clone of commit e96d923, with build/ a new empty folder. The
flow rebuilt release 1.0's layout bit for bit (DEF 27254659..., database
2cc7f22d..., as runs 008 and 009), the ECO stage of run 011 put release
1.1 on it, and both releases' GDS and views were written. The run then
went on in three parts, because two faults of the project's own set-up
showed on the way:

1. The whole sign-off of release 1.0 at e96d923 passed 29 checks and
   failed faults. Its three own-check faults (loop_multicycle, lockup_open,
   valid_reset) failed on the clean copy itself, because the build now
   holds more than 3 GB and the sign-off's copies of it leave out built
   files of over 1 MB, the final layout among them ("check-scan:
   build/place/drawknife.odb is missing"). The own checks then passed on
   both layouts. The 1.1 sign-off stopped at once, since the command
   refuses --record together with --release.
2. Commit c778224 names the files that each of those faults needs, and
   ``signoff run signoff/drawknife.toml --only faults`` in the same clone
   caught all six (323 s).
3. The 1.1 sign-off with --record was first started at c778224 and failed
   its bench, because make signoff had not written release 1.1's vectors
   (build/count/cases). Commit 1749b5b adds them to make signoff's
   prerequisites, and ``make count-cases`` wrote them in the same clone.
   ``signoff run signoff/drawknife_count.toml -j 8 --record`` then ran
   whole at 1749b5b, followed by ``make count-check-own``.

Between e96d923 and 1749b5b only the sign-off configurations' fault
entries, the Makefile's signoff prerequisites and documents changed, so
the layouts, netlists and views that the clone built at e96d923 are those
of 1749b5b; every stage is content-stamped, and make rebuilt none of them.

1 Release 1.0
=============

The whole sign-off of release 1.0 (e96d923) gave the lines below.

::

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed, 4947 s
   PASS  goals        4 of 4 items passed
   ERROR faults       3 of 6 items passed, 380 s
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL drawknife (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 009's: setup +3.21 ps at SS, hold +8.364 ps at FF,
throughput 3.9838, 79,739 placed cells, 12,110 um2 of cells, 113.72 mW,
IR drop 2.43% (17.0 mV), clock slew 31.0 ps at TT, port skew 10.2 ps,
mutants 96.7% and 95.0%. The own checks passed (scan shift through 12
chains, reset, update loop +22.9 ps worst, SLVT 20.1%). The faults run at
c778224 then gave:

::

   PASS  faults       6 of 6 items passed, 323 s

2 Release 1.1
=============

The whole sign-off of release 1.1 at 1749b5b, with --record, gave the
lines below.

::

   FAIL  electrical   9 of 13 items passed, 1070 s
           fail slew/func/SS: 33 pins over; worst u_merge.entry_count[63]$_DFFE_PP_/SE 0.5458 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1090 s
   PASS  frozen       5 of 5 items passed, 745 s
   PASS  exceptions   3 of 3 items passed, 4362 s
   PASS  goals        8 of 8 items passed
   PASS  faults       8 of 8 items passed, 347 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL drawknife_count (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, record

The 33 pins over the slew limit (546 ps at SS, 357 ps at TT, against 320
ps) are the scan-enable inputs of 29 entry_count flops and the four 1.0
flops on net net13414, which a 1.0 repair inverter (INVx1) drives. The ECO
joined the new flops to the nearest enable net with fewer than 32 loads,
counting only its scan flops, and did not look at the driver. The flow's
electrical report did not show the miss. Giving each group of up to 16 new
flops a scan-enable buffer of its own was tried once in the layout run
after this one; the repair then took another course and the new logic read
+7.1 ps of setup in the flow, under the +18 ps target, so the change was
not kept. The row stands in signoff/pending.

The main figures of the two releases are compared below.

.. table:: Sign-off figures, run 012

   ==============================  ============  ============
   Figure                          Release 1.0   Release 1.1
   ==============================  ============  ============
   setup slack, SS func            +3.2 ps       +3.4 ps
   setup slack, SS shift           +4717.6 ps    +4724.1 ps
   hold slack, FF func and shift   +8.4 ps       +7.7 ps
   throughput, workload            3.9838        3.9838
   throughput, own split           3.9859        3.9859
   placed cells                    79,739        80,916
   cell area                       12,110 um2    12,303 um2
   registers                       14,709        14,965
   power, workload                 113.72 mW     114.43 mW
   IR drop, worst rail             2.43%         2.44% (17.0 mV)
   clock slew, TT                  31.0 ps       31.1 ps
   port skew                       10.2 ps       12.6 ps
   mutants caught                  96.7%, 95.0%  96.7%, 95.0%
   coverage, lines and branches    100%, 100%    100%, 100%
   planted faults caught           6 of 6        8 of 8
   ECO cells added, removed        --            1,195, 18
   ECO cells moved, resized        --            0, 0
   ECO nets rerouted               --            2,481
   ==============================  ============  ============

The hold slack of release 1.1 is set by a 1.0 scan link (record 011,
section 3), and the ECO's margin against release 1.0's +8.4 ps is missed
by 0.7 ps; that row also stands in signoff/pending. The own checks
(``make count-check-own``) passed on the ECO layout: the scan shift
through all 12 chains with their new lengths and polarities, the
four-state reset run on the patched RTL, its synthesized netlist and the
ECO's netlist, the update loop (+22.9 to +28.8 ps, no exception reaching
it) and an SLVT share of 20.5%. The sign-off and the own checks took 79
minutes, of which the exceptions audit took 73.

3 Not done
==========

No run of ``make signoff`` passed at both levels from one clean checkout
in one go. Release 1.1 fails the electrical check and has not been run
with the release bars, which need a whole run of their own after the
recording run.
