.. ==========================================================================
.. 013-count-eco-repair.rst
.. The count ECO's scan-enable slew and hold margin, mended
.. ==========================================================================

==================================================
Run 013: scan-enable slew and hold margin of 1.1
==================================================

Release 1.1's sign-off in run 012 failed electrical: 33 scan-enable pins
read 546 ps of slew at SS against a limit of 320 ps. It also read +7.7 ps
of hold at FF against release 1.0's +8.4 ps, under the margin that
specification 12 keeps. Run 013 found the cause of each in the ECO stage
(eco/count/layout.tcl), changed the stage, and timed the result with the
sign-off's slack, parasitics, corners, electrical, frozen, placement and
goals checks. Every ECO run below starts from release 1.0's routed
database as make builds it (DEF 27254659...), on 8 threads.

1 Causes
========

Scan-enable slew. The stage hung each new flop on the nearest 1.0
scan_en net with fewer than 32 scan-enable loads. Net net13414, which a
1.0 repair inverter (INVx1_ASAP7_75t_R) drives for 4 flops, took 29 new
entry_count flops. The flow never saw the slew: both modes hold scan_en
by case analysis, which leaves its nets out of the flow's electrical
reports and repairs, while the sign-off still limits their slew. With
scan_en freed in shift mode, the flow's extraction of run 012's layout
reads 558 ps on the same pins (2% over the sign-off's 546 ps).

Hold margin. The flow's timing of run 012's layout gives the cause of the
+7.7 ps end, u_token.token_held[0]/SI (the scan link from
g_lane[1].u_lane.u_fifo.g_entry[1].descriptor[7]). Its capture leaf,
clkbuf_leaf_206_clk, took two new flops (16 to 18 loads), and the leaf
buffer above it, clkbuf_leaf_26_clk, took three new leaf buffers (7 to 10
loads, 14.3 to 27.3 fF). The capture clock came 7.9 ps later, and the
flow's hold slack of the link fell from +16.2 ps to +8.3 ps. The launch
side did not change.

2 Changes to the ECO stage
==========================

- Scan enable: a 1.0 scan_en net takes new flops only while its loads
  stay under the most that any 1.0 scan_en net with the same driver cell
  carries (11 for INVx1, 20 for BUFx2, 45 for BUFx6f, for example).
- Timing round, after the route and extraction, up to three rounds, each
  ending with a route of the touched nets, fill and a new extraction:

  * every 1.0 scan_en net is timed with scan_en free in shift mode; the
    new flops of a net over 280 ps move to the nearest nets with room
    under 200 ps, and the net takes no more;
  * every 1.0 end whose hold slack at FF (either mode) the change made
    smaller, and which lies under 1.0's worst (+8.33 ps in the flow) plus
    2 ps, has its data net freed for a hold repair up to +10.33 ps; every
    other 1.0 net and cell stays held;
  * where the new logic reads under its setup target (+15 ps), the new
    cells on its late paths take the SLVT cell of the same footprint,
    and the setup repair runs again.

- Every net is estimated from the placement before the setup repair that
  follows the global route of the change (section 3).
- The stage writes scan_enable.rpt, the count of pins over their slew or
  capacitance limit with scan_en free at SS and FF, and
  timing_round.rpt. ``make test-count-route`` (in CI) fails unless both
  corners are listed with no pin over (checks/scan_enable.awk).

The new check was run on a bad input: on run 012's released layout the
same report reads 33 pins over at SS, and checks/scan_enable.awk exits 1
("33 pins over their limit in scene shift_ss"). On release 1.0's layout
it reads 0 and 0.

3 ECO runs
==========

Each row is one run of ``make count-eco`` on the working tree; slacks are
the flow's own, at SS (setup) and FF (hold), after the final extraction.

.. table:: ECO runs of run 013 (flow timing)

   ===  ==========================================  =========  =======  ========
   Try  Form                                        New logic  Hold     SE pins
                                                    setup ps   ps       over
   ===  ==========================================  =========  =======  ========
   a    load room per driver cell; hold round       +5.8       +9.0     12
   b    a, and slew bound on placed wires (250 ps)  +20.7      +9.0     12
   c    slew judged on routed wires (280 ps)        +9.4       +9.0     0
   d    c, and SLVT swaps of late new cells         +10.7      +9.0     0
   e    d, and a setup repair in the round          +10.6      +8.3     12
   f    e, placement estimate kept, round repeated  +20.7      +9.0     0
   ===  ==========================================  =========  =======  ========

Release 1.0's own worst setup path reads +10.8 ps in the flow in every
try. In try e, pwdata[0]'s end kept 1.0's +8.3 ps (the change left it
alone), so it was not repaired.

What each try showed:

- a: the load rule alone left 11 loads on INVx1 nets spread wider than
  1.0's: 349 ps routed. The setup repair stopped at +5.8 ps on
  u_merge.entry_count[115], behind an OAI22x1 (R) 35 um from its flop.
- b: on placed wires the worst of those nets read 166 ps against 354 ps
  routed, so the bound moved nothing. The new logic read +20.7 ps.
- c: with the placement-estimate step gone, the setup repair stopped
  short again (+9.4 ps). The only difference in the stage before the
  repair was that estimate; the repair had timed 1.0's unchanged nets on
  1.0's extraction and the new nets on global-route estimates.
- d: two cells went to SLVT (count_eco_100347 OAI22x1, count_eco_090774
  AO32x1); every other cell on the late paths was SLVT already.
- e: the setup repair of the round took back every step on the new
  logic, and the round's route moved the wires of two scan_en nets after
  they had been judged, which left 12 pins over (354 ps).
- f (commit 7a3ae0b): the placement estimate is kept before the repair
  (+20.7 ps after the route), and the round repeats until a round finds
  nothing to do. Round 1 moved the new flops of scan_en_0_22 (293 ps) and
  net13391 (354 ps) and repaired five 1.0 ends; round 2 repaired one
  more; round 3 found nothing.

The stage's report for try f (timing_round.rpt, eco_cells.rpt):

::

   new logic setup slack at SS: 20.67 ps routed, 20.66 ps final (target 15.00 ps)
   round 1: new logic setup 20.67 ps after 0 cells to SLVT; 2 scan_en nets relieved; 5 hold ends
   round 2: new logic setup 20.66 ps after 0 cells to SLVT; 0 scan_en nets relieved; 1 hold ends
   round 3: new logic setup 20.66 ps after 0 cells to SLVT; 0 scan_en nets relieved; 0 hold ends
   round  end                                               1.0 ps  routed ps  final ps
   1      u_token.token_held[0]$_DFFE_PP_/SI                 16.18       8.29     25.33
   1      g_lane[0].u_lane.u_accumulator.result_cost[11]$_DFF_P_/SI  13.33  9.69  23.1
   1      u_apb_regs.apb_write_data[0]$_DFFE_PP_/D            8.33       8.25     19.95
   1      u_apb_regs.apb_write_data[1]$_DFFE_PP_/D            9.49       9.46     23.41
   1      u_apb_regs.apb_write_data[4]$_DFFE_PP_/D            10.1      10.07     21.91
   2      u_apb_regs.apb_write_data[2]$_DFFE_PP_/D            9.01       8.94     20.8

   cells added 1,143 (256 registers, 651 copied, 7 isolation, 21 clock,
   12 scan link, 196 repair, 6 hold repair on 1.0 ends, less 6 rebuilt);
   cells removed 18; 1.0 cells moved 0, resized 0; nets rerouted 1,362
   (415 of them 1.0 nets); stage 336 s

The apb_write_data ends are pwdata inputs whose capture clock leaf lies
beside rerouted wires; each lost under 0.1 ps, and pwdata[0] was already
1.0's worst end. The stage wrote drawknife.def 1e7fe160... and
drawknife.odb 6d7d1ab1....

Run 5 of the working tree (between e and f) was stopped, since its
script changed while it ran.

4 Equivalence and own checks
============================

On try f: ``make count-equiv`` proved the ECO netlist equal to the
synthesized patched netlist and that to the patched RTL (both exit 0);
``make count-check`` passed (12 chains from scan_in to scan_out, 1,248 and
1,247 flops); ``make count-check-own`` passed 4 of 4 (scan shift, reset,
update loop, SLVT share 20.5% of 35%).

5 Sign-off checks
=================

The layout of try f was timed with ``signoff run
signoff/drawknife_count.toml --only
slack,parasitics,corners,electrical,frozen,placement,goals --record -j 8``
(working tree of commit 7a3ae0b, with the two pending rows of run 012
still in signoff/pending). It gave the lines below.

::

   PASS  placement    4 of 4 items passed, 80 s
   PASS  frozen       5 of 5 items passed, 346 s
   FAIL  electrical   13 of 14 items passed, 608 s
           fail pending/*: nothing fails under the pending row drawknife_count:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 618 s
   PASS  slack        36 of 36 items passed, 624 s
   PASS  corners      11 of 11 items passed, 626 s
   ERROR goals        5 of 8 items passed, 0 s
   figures: die_area_um2=46825 core_area_um2=44963 cell_area_um2=12297 period_ns=0.68 setup_slack_ns=0.003351 hold_slack_ns=0.008871

Electrical failed only on its pending row, which no longer covers a miss:
no pin is over its slew or capacitance limit at any corner, and the worst
slew is release 1.0's own (rebuffer13902/A, 279.9 ps at SS; 278.9 ps in
release 1.0). The three goals in error are the bench's, which this run did
not measure. The other figures:

.. table:: Sign-off figures of release 1.1, run 012 against run 013

   ============================  ===================  ===================  ===========
   Figure                        Run 012              Run 013              Release 1.0
   ============================  ===================  ===================  ===========
   setup slack, SS               +3.364 ps            +3.351 ps            +3.21 ps
   hold slack, FF                +7.652 ps            +8.871 ps            +8.364 ps
   worst hold end, FF            token_held[0]/SI     apb_write_data[3]/D  apb_write_data[0]/D
   scan-enable pins over 320 ps  33 (546 ps)          0                    0
   cells added                   1,195                1,143                --
   cells removed, moved          18, 0                18, 0                --
   nets rerouted (sign-off)      2,481                2,434                --
   placed cells                  80,916               80,864               79,739
   cell area                     12,302.6 um2         12,297.0 um2         12,110.3 um2
   ============================  ===================  ===================  ===========

The setup path is release 1.0's (AV1 bank 6 into lane 0's
x_source[136]); the new logic's worst path reads +20.7 ps in the flow.
The run renewed the recorded slack and area figures in runs/signoff.csv
(setup_slack_ns, hold_slack_ns, cell_area_um2); the other 1.1 figures
there are run 012's. Both rows of signoff/pending are removed.
