.. ==========================================================================
.. 011-count-eco.rst
.. Candidate-count ECO on release 1.0's routed layout
.. ==========================================================================

==============================================
Run 011: candidate-count ECO on release 1.0
==============================================

This record is of the stage's first form. Its scan-enable slew and hold
misses at sign-off (run 012) were mended in run 013, whose form of the
stage is the one released; the figures below are run 011's.

Run 011 is the count-eco stage of commit e96d923, built in the clean clone
of the release 1.1 run (run 012). It starts from release 1.0's final routed
database, which the same clone rebuilt bit for bit (DEF SHA-256
27254659..., as runs 008 and 009), and from the synthesized netlist of the
patched RTL, and it writes the database of release 1.1 (drawknife.odb
215069b9..., drawknife.def 8b85168d...). The stage took 206 s on 8 threads,
and its equivalence proof (make count-equiv) 67 s in CI.

1 Change put in
===============

The patched netlist has 938 cells more than release 1.0's (256 registers
and 682 gates). A side-by-side simulation of the two synthesized netlists
at every register, macro pin and port (3 x 4,096 random patterns) found
exactly the 256 new registers and 18 changed ones (prdata[1:0] and
res_data[61:46]), and no other difference. The stage's cell count is given
below (eco_cells.rpt).

.. table:: Cells of the ECO, run 011

   ===========================================  =====
   Item                                         Cells
   ===========================================  =====
   new registers (scan flops)                   256
   copied logic                                 651
   isolation buffers on tapped 1.0 nets         7
   clock leaves and result-gate copies          21
   scan-link buffers                            12
   repair cells                                 397
   copied cells that the repair rebuilt         -149
   added in all                                 1,195
   removed (dead 1.0 logic, listed by name)     18
   1.0 cells moved or resized                   0
   ===========================================  =====

The 18 removed cells are the 16 AND gates that held res_data[61:46] at 0
and the two gates that read the 1.0 ID into prdata[1:0]; each is named in
signoff/drawknife_count.toml with its reason. The stage destroyed and
routed again the wires of 1,387 nets, 440 of them nets of release 1.0.
The new flops went into the 12 chains as in integration notes 11.2: chain 0
holds 1,248 flops and the others 1,247.

2 Where the new cells went
==========================

New registers were placed beside the 1.0 register of the same bit, so the
lane logic lies beside each lane's accumulator above the upper row of bank
memories, and the output buffer's count and the res_data logic at the west
edge beside the result port. doc/figures/eco_cells.png (make
count-eco-figure) shows them, and specification 12.3 includes it.

3 Timing
========

The flow's own timing before and after the ECO is given below, in ps (the
stage's scenes.rpt). The new logic's worst setup slack in the flow was
+18.7 ps (res_ready to res_data[48]), at the target of record 010.

.. table:: Flow timing, release 1.0 against run 011

   ========  ============  ============  ===========  ===========
   Scene     Setup, 1.0    Setup, 011    Hold, 1.0    Hold, 011
   ========  ============  ============  ===========  ===========
   ss        +10.8         +11.0         +28.5        +28.5
   ff        +119.1        +118.4        +8.3         +8.3
   shift_ss  +4698.5       +4705.3       +28.5        +28.5
   shift_ff  +4867.7       +4872.1       +8.3         +8.3
   ========  ============  ============  ===========  ===========

The sign-off's timing of the same database (signoff run
signoff/drawknife_count.toml --only slack,parasitics,corners, in the
release clone) read setup +3.4 ps at SS and hold +7.7 ps at FF, against
+3.2 and +8.4 ps for release 1.0. The worst setup path is release 1.0's
(AV1 bank 6 into lane 0's x_source[136]). The worst hold path is a 1.0 scan
link, from g_lane[1].u_lane.u_fifo.g_entry[1].descriptor[7] into the scan
input of u_token.token_held[0], whose clock leaf (clkbuf_leaf_206_clk,
now 18 loads) took new flops and so clocks the capture flop later. That
link was not among the 30 worst hold endpoints of release 1.0, and the
flow read +8.3 ps of hold over the whole layout, so the ECO stage did not
see it. The miss against release 1.0's hold margin is listed in
signoff/pending.

The worst paths into the new and reconnected registers at sign-off,
from an OpenSTA session on the sign-off's own timing scripts and
parasitics, are listed below in ps.

.. table:: Worst sign-off slack into the new logic, run 011

   ================  =====  ======================================  =====  ========================================
   Registers         Setup  Setup path (SS)                         Hold   Hold path (FF)
   ================  =====  ======================================  =====  ========================================
   entry_count       +19.5  res_ready to entry_count[42]            +38.1  entry_count[27] to itself
   res_data[61:46]   +23.4  res_ready to res_data[48]               +29.5  res_ready to res_data[48]
   count             +68.8  count[0] to count[15], lane 0           +54.0  count[6] to itself, lane 0
   result_count      +89.3  count[0] to result_count[15], lane 0    +37.7  count[13] to result_count[13], lane 1
   prdata[1:0]       large  paddr[9] to prdata[1]                   +20.0  pwrite to prdata[1]
   ================  =====  ======================================  =====  ========================================

4 Runs on the way
=================

The stage took ten layout runs to reach run 011's form, each about four to
five minutes. What failed, and the fix that followed, is listed below.

1. New logic placed only at the mean of its connections crowded into one
   spot and overflowed global routing (211%). New registers now start
   beside their 1.0 sibling register.
2. Repair allowed on 1.0 nets rebuilt 1.0 logic behind new cells, and
   1.0's res_ready path fell from +23.7 to +0.5 ps. Every 1.0 net is now
   held during repair.
3. With every 1.0 net held, one chain splice hung a long scan wire on a 1.0
   flop's output (569 ps slew, -90.5 ps). Isolation is now decided after
   placement, and each splice has a buffer of its own.
4. The router moved the wires of a 110 um 1.0 macro net whose pins were
   unchanged, and 1.0's worst path lost 3.3 ps. 1.0 nets on paths under 20
   ps of setup slack are now routed first, so they give way last.
5. The repair stopped early on its area price (new logic +6.3 ps). The
   price was raised in the layout tool's hook (tools/), and the new logic
   reached +18.7 ps.

Six later runs tried to hold every untouched 1.0 net's wires in the
detailed route (moved 1.0 wires fell from 1,083 to 466) and to clock
res_data[61:46] from a later leaf. The new logic's setup fell to +15.7 to
+17.6 ps and the flow's hold to +8.2 ps, so run 011 keeps the earlier form.

5 Not checked
=============

The ECO's hold margin was judged in the flow against its whole-layout
figure only, and not on the 1.0 scan links whose clock leaf took new
flops, which is where the sign-off found the worst hold path. The copied
logic was not remapped for area.
