.. ==========================================================================
.. 010-lost-cycles.rst
.. Causes of the lost lane-cycles in the throughput window
.. ==========================================================================

==================================================
Run 010: lost lane-cycles of the workload run
==================================================

The throughput figure of 3.9838 descriptors per cycle is the sum of four
lane rates, each taken between two results of a lane inside the window in
which every lane has work (specification, section 9.2). In that window the
four lanes lose 23 lane-cycles. The specification gave a cause for 9 of
them from the conflict counters. All 23 were traced cycle by cycle on the
RTL of release 1.0 and each has one cause. The patched RTL of release 1.1
loses the same 23 lane-cycles in the same cycles, for the same causes.

1 Runs
======

Three runs produced the figures below, all on the sources of commit
897e391. Its RTL,
testbench, model and vectors are those of release 1.0 (commit 5638d9c).

- The sign-off's bench check, ``signoff run signoff/drawknife.toml --only
  bench -j 4``, passed 16 of 16 items with ``bench_throughput=3.9838``.
- ``runs/lost_cycles.py`` built the same testbench in Verilator 5.046 with
  the sign-off's options (``--timing``, ``--x-initial unique``, timescale
  1ns/1ps, seed 1), the clock-gate and memory models of tb/models, and a
  monitor bound into it. The monitor is written
  into the build folder only. It records the stage I state of every lane,
  the end token, the bank grants and the result port at each rising edge of
  clk, labelled with the testbench's cycle number. The workload run then
  goes with ``+test=workload +period_ns=0.68`` as in the sign-off, and it
  printed ``FIGURE throughput 3.9838`` and ``BENCH PASS``.
- ``make count-sources`` patched copies of the sources for release 1.1,
  and ``runs/lost_cycles.py --rtl build/count/src/rtl`` repeated the traced
  run on the patched RTL with the testbench of release 1.0.

The script reads the first pass (placed at send time) back from the trace.
It checks that every result leaves 6 cycles after its last descriptor
issues, that the window and the four lane rates are those printed by the
run, and that the conflict events in the trace equal the BANK_CONFLICTS and
OVERLAY_CONFLICTS counts. A lane's counted span runs from the cycle after
the last issue of its first result in the window to the last issue of its
last one. Every cycle of that span in which the lane did not issue is a
lost lane-cycle. The script fails when a figure differs or a lost cycle has
no cause. It was seen to fail on the 1.0 trace with a run log whose figure
line had been changed to 3.9900.

::

   run: FIGURE throughput 3.9838, window 801 to 2262, BENCH PASS
   trace: FIGURE throughput 3.9838
   pass events: overlay wait 6, bank wait 3
   lost_cycles: PASS

2 Spans by lane
===============

The counted span of each lane is listed below. Cycles are the testbench's
cycle numbers.

.. table:: Counted spans, release 1.0

   ====  ==============  ==============  ====  ===========  ====  ======
   Lane  Results         Issues          Span  Descriptors  Lost  Rate
   ====  ==============  ==============  ====  ===========  ====  ======
   0     807 to 2262     802 to 2256     1455  1449         6     0.9959
   1     812 to 2189     807 to 2183     1377  1375         2     0.9985
   2     801 to 2235     796 to 2229     1434  1427         7     0.9951
   3     826 to 2220     821 to 2214     1394  1386         8     0.9943
   ====  ==============  ==============  ====  ===========  ====  ======

The four rates add up to the printed 3.9838, and 5,637 descriptors were
issued in 5,660 lane-cycles.

3 Causes
========

The lost lane-cycles are counted by cause below.

.. table:: Lost lane-cycles by cause, release 1.0

   ======================================  ===========  ==========================
   Cause                                   Lane-cycles  Seen by
   ======================================  ===========  ==========================
   End token held by another lane          14           trace only
   Overlay read against a forced eviction  6            OVERLAY_CONFLICTS
   Base bank granted to another lane       3            BANK_CONFLICTS
   Stage I empty                           0
   Result buffer without room              0
   Total                                   23
   ======================================  ===========  ==========================

End token. A lane asks for the end token while its last descriptor is at
the FIFO head, so that it holds the token when the descriptor reaches stage
I. The arbiter grants one lane per cycle in round-robin order, and a lane
that asks while another holds the token is granted in the holder's release
cycle at the earliest. When the last descriptors of two lanes reach the
FIFO head in the same cycle, the lane that loses the arbitration holds its
last descriptor in I for one cycle. With three lanes the third waits two
cycles. In the window eight pairs and two triples of lanes ended
candidates in the same cycle, which gives 8 + 2 x 3 = 14 lane-cycles. In
each of them another lane held the token, and the result buffer had room
for two results, so no grant waited for room. No counter records these
cycles, which is why they had no stated cause.

Overlay. In the six cycles an AV1 hit in I needed the single overlay port
(four that needed a read, two on the context in EV) while a context new to
the window forced EV's entry out, and the eviction takes the port first.

Base bank. In cycles 1501 to 1503 lanes 2 and 3 both asked for AV1 bank 0,
which the vectors give to lane 0. Both lanes held candidates that had been
moved at send time, and the arbiter alternated the bank between them.

Stage I held a descriptor in every lost cycle, so none was lost to an empty
FIFO, to a dispatch register that could not write, to placement at send
time or to the pipeline at a candidate's end. The first descriptor of a
lane's next candidate moves into I in the cycle after the last one issues.

4 Lost lane-cycles
==================

Every lost lane-cycle of the window is listed below with the condition
seen in the trace. For the end token, the cycle of the winning grant and
the lanes that asked in it are given.

.. table:: Lost lane-cycles, release 1.0 and release 1.1

   =====  ====  =========  ===============================================================
   Cycle  Lane  Cause      Condition
   =====  ====  =========  ===============================================================
   843    2     overlay    AV1 hit on context 474 needs a read, EV forced out
   967    2     overlay    AV1 hit on context 476 needs a read, EV forced out
   1107   2     end token  token with lane 1, granted in 1106 over lanes 1 and 2
   1127   3     end token  token with lane 1, granted in 1126 over lanes 1 and 3
   1164   3     end token  token with lane 2, granted in 1163 over lanes 2 and 3
   1370   1     end token  token with lane 3, granted in 1369 over lanes 1 and 3
   1380   0     end token  token with lane 3, granted in 1379 over lanes 0 and 3
   1397   2     end token  token with lane 0, granted in 1396 over lanes 0, 2 and 3
   1397   3     end token  token with lane 0, granted in 1396 over lanes 0, 2 and 3
   1398   3     end token  token with lane 2, granted in 1397 over lanes 2 and 3
   1501   3     base bank  AV1 bank 0 granted to lane 2
   1502   2     base bank  AV1 bank 0 granted to lane 3
   1503   3     base bank  AV1 bank 0 granted to lane 2
   1848   0     overlay    AV1 hit on context 215 needs a read, EV forced out
   1849   0     overlay    AV1 hit on context 215 needs a read, EV forced out
   2011   1     overlay    AV1 hit on context 476 in EV, EV forced out
   2018   0     end token  token with lane 1, granted in 2017 over lanes 0, 1 and 3
   2018   3     end token  token with lane 1, granted in 2017 over lanes 0, 1 and 3
   2019   0     end token  token with lane 3, granted in 2018 over lanes 0 and 3
   2041   2     end token  token with lane 1, granted in 2040 over lanes 1 and 2
   2051   2     end token  token with lane 3, granted in 2050 over lanes 2 and 3
   2108   0     end token  token with lane 2, granted in 2107 over lanes 0 and 2
   2200   3     overlay    AV1 hit on context 361 in EV, EV forced out
   =====  ====  =========  ===============================================================

5 Release 1.1
=============

The patched RTL was traced with the same run. Its figures are compared
with release 1.0's below.

.. table:: Workload run, release 1.0 and release 1.1

   ==============================  ============  ============
   Figure                          Release 1.0   Release 1.1
   ==============================  ============  ============
   throughput                      3.9838        3.9838
   throughput_own_split            3.9859        3.9859
   window                          801 to 2262   801 to 2262
   lost lane-cycles                23            23
   end token, overlay, base bank   14, 6, 3      14, 6, 3
   res_data[61:46] of the pass     0 (229)       descriptors (229)
   ==============================  ============  ============

The list of lost lane-cycles is the same line for line. The whole trace of
the run, 4,471 cycles over both passes, is identical once the count field
is left out, so the change moves no issue, grant or result. The count field
of each of the first pass's 229 results equals the number of descriptors
that its lane issued for the candidate.

The testbench of release 1.0 compares the whole result word, so on the
patched RTL it reports each result of both passes as a mismatch in the
upper bits (458 errors) and ends with ``BENCH FAIL``. The traffic that it
sends does not depend on that compare.

6 Not run
=========

- Only the window of the first pass was classified. The second pass, with
  every candidate on its lane in the vectors (3.9859), was not, although
  its trace is also the same for both releases.
- The trace is of the RTL. No gate-level run was traced.
- Release 1.1 was traced with the testbench of release 1.0, which has no
  compare for the count. The count was checked from the trace instead.
