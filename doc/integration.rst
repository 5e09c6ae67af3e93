.. ==========================================================================
.. integration.rst
.. Notes for placing drawknife in the encoder SoC
.. ==========================================================================

============================
drawknife: integration notes
============================

1 Block
=======

drawknife is the rate estimator of one encoder core. It is delivered as one
flat hardened block and placed beside the core's mode-decision block. The
descriptor and result ports face mode decision on the west edge, the
state-load port faces the entropy coder on the south edge, and APB, clocks,
resets and scan enter on the north edge. The die is 241.542 x 193.860 um
(46,825 um2), with the core inset by 2.16 um on every side. The block holds
16 fakeram memories (twelve 64x256 and four 64x28) and was closed at SS
(0.63 V, 100 C) with a 680 ps clock.

Every figure below names the run that gave it. Releases 1.0, 1.1, 2.0 and
1.2 are commit 2536e52. Its release sign-off, run 022, built the four
layouts from that commit and signed each off with the release bars.

2 Hand-off views
================

``make views`` writes the views below into build/views/ from the final
layout, and ``make gds`` the GDS into build/gds/. They are rebuilt from the
repository and are not committed.

.. table:: Hand-off views

   ========================  ===========================================================
   File                      Contents
   ========================  ===========================================================
   drawknife.odb,            routed database of the final layout, copied unchanged
   drawknife.def
   build/gds/drawknife.gds   merged GDS: the routed DEF with the cells' layouts; the
                             fakeram macros are empty cells of their LEF size
   drawknife.lef             abstract: outline, pins on their edges, obstructions on M1
                             to M7, and VDD and VSS pins on every M8 and M9 strap
   drawknife_ss.lib          timing model at SS, 0.63 V, 100 C
   drawknife_ff.lib          timing model at FF (hold)
   drawknife.v               final scan-inserted netlist
   drawknife_ss.spef,        parasitics of the final layout for each corner, from the
                             platform's one set of extraction rules
   drawknife_ff.spef
   drawknife_func.sdc,       constraints by mode, as the block was closed
   drawknife_shift.sdc
   ========================  ===========================================================

Each Liberty view is written in a session of its own, from constraints
without driving cells on the clock ports, so that the fast view carries
fast clock-to-output delays.

3 Clocks and resets
===================

3.1 Clocks
----------

clk (680 ps) is the core clock and pclk (5 ns) the APB clock. They are
asynchronous to each other and need no phase relation in functional mode,
because register access crosses between them by a handshake inside the
block. Both trees are built and balanced inside the block. The port budgets
of section 5 count from the mean clock arrival at the block's registers, so
the chip's clock tree should deliver each clock to the block's pin earlier
by the mean insertion delay when it balances the block against its
neighbours.

The insertion delays of release 1.0's layout in run 022, from each clock
pin to the clock pins of its register sinks, are listed below. They come
from the ECO stage's clock report.

.. table:: Clock insertion delay, release 1.0, run 022

   =====  =====  ======  =========  ==========  =========
   Clock  Sinks  Corner  Min (ps)   Mean (ps)   Max (ps)
   =====  =====  ======  =========  ==========  =========
   clk    14591  SS      239.4      259.6       288.9
   clk    14591  FF      144.2      158.5       182.9
   pclk   118    SS      57.1       57.9        58.8
   pclk   118    FF      33.5       34.6        35.7
   =====  =====  ======  =========  ==========  =========

3.2 Resets
----------

rst_n resets the core (clk) and presetn the APB side (pclk). Each passes a
two-flop synchronizer of its own and then acts synchronously, because no
flop in the block has an asynchronous reset. Its clock must therefore run
while the reset is low. Either reset may be asserted asynchronously, and
its effect starts and ends two cycles of its clock after the pin changes.

What each reset does when it is asserted alone is listed below.

.. table:: Effect of each reset alone

   =======  ===========================================================================
   Reset    Effect
   =======  ===========================================================================
   rst_n    Flushes the dispatch register, the FIFOs, the lanes, the output buffer and
            any load in progress, and marks the banks unloaded. Counters, ERRORS and
            CONTROL return to their reset values and sequence numbers restart at 0.
            desc_ready, load_ready and res_valid are low. The APB side keeps running
            and answers an access to a core register with pslverr until it has cleared
            the core-reset flag; an access that the core acknowledged before its reset
            took effect completes normally.
   presetn  Resets the APB side and abandons any register access in progress. pready
            and pslverr are low. Core traffic goes on, and a write that the core has
            already taken is completed.
   =======  ===========================================================================

The block is started as follows.

1. Start clk and pclk.
2. Pull rst_n and presetn low. rst_n must stay low for at least 16 clk
   cycles. The interface specification sets no minimum for presetn. Two pclk
   cycles make sure that its synchronizer samples it low at least once.
3. Release both resets, in either order.
4. Send a state load of 576 beats. desc_ready stays low until the first
   complete load has ended, and descriptors are taken from then on.
5. An APB access to a core register that is pending during a core reset, or
   starts just after it, can end with pslverr and should be retried
   (interface specification, section 6.2).

4 Pins
======

All 697 signal pins lie on the west, north and south edges. Each pin is a
0.024 x 0.084 um shape at the die edge, on M4 on the west edge and on M5 on
the north and south edges, with its centres at least 0.096 um apart.
Positions are the pin centres in um from the die's south-west corner, along
the edge (y on the west edge, x on the others). Bits that the block does not
read are placed apart from those it reads.

The pins of run 022's routed layout are listed below by edge, in order along
each edge.

.. table:: Pins by edge, run 022

   =====  =====  ==============================================  =====  =================
   Edge   Layer  Pins                                            Count  Position (um)
   =====  =====  ==============================================  =====  =================
   west   M4     desc_data, unread bits (28:16, 11:10 of each    49     49.740 - 54.348
                 slot), first part
   west   M4     desc_data, unread bits, second part             71     103.596 - 110.316
   west   M4     res_data[63:0]                                  64     122.988 - 129.612
   west   M4     res_valid, res_ready (among res_data)           2      123.564 - 123.660
   west   M4     desc_valid, desc_ready                          2      129.708 - 129.804
   west   M4     desc_lane_ready[3:0]                            4      129.900 - 130.188
   west   M4     desc_data, read bits (31:29, 15:12, 9:0 of      136    130.284 - 143.244
                 each slot)
   north  M5     scan_in[11:0]                                   12     37.548 - 38.604
   north  M5     pwdata[31:26] and [9:5] (unread)                11     38.700 - 39.660
   north  M5     clk                                             1      112.428
   north  M5     scan_out[11:0]                                  12     120.588 - 127.980
   north  M5     rst_n (among scan_out)                          1      126.828
   north  M5     scan_en                                         1      137.388
   north  M5     presetn                                         1      142.188
   north  M5     pready, pslverr, psel, penable                  4      143.724 - 144.012
   north  M5     pwdata[4:0], paddr[11:2], pwrite (interleaved)  16     144.492 - 146.892
   north  M5     prdata[31:0]                                    32     148.908 - 165.420
   north  M5     pclk (among prdata)                             1      153.516
   north  M5     pwdata[25:10] (unread)                          16     202.476 - 203.916
   north  M5     paddr[1:0] (ignored)                            2      204.012 - 204.108
   south  M5     load_data[255:0]                                256    104.076 - 128.556
   south  M5     load_valid                                      1      150.444
   south  M5     load_ready                                      1      152.652
   south  M5     load_last                                       1      154.860
   =====  =====  ==============================================  =====  =================

The supply pins VDD and VSS are the block's M9 straps (section 7.2).

5 Timing at the boundary
========================

The block was closed against the external delays below, counted from the
mean clock arrival at its registers, with a minimum delay of 0 at every
port. The chip must keep each path outside the block within its budget.

.. table:: Port budgets

   =========================  =====  ==========  ======  ===========  =====
   Ports                      Mode   Clock       Budget  Driver       Load
   =========================  =====  ==========  ======  ===========  =====
   desc_*                     both   clk         300 ps  BUFx2        5 fF
   res_*                      both   clk         270 ps  BUFx2        5 fF
   load_*                     both   clk         370 ps  BUFx2        10 fF
   APB                        both   pclk        2.5 ns  BUFx2        10 fF
   scan_in[0]                 shift  pclk        2.0 ns  BUFx2        --
   scan_in[11:1], scan_out    shift  clk         2.0 ns  BUFx2        10 fF
   clk, pclk, rst_n, presetn  both   --          --      BUFx4        --
   =========================  =====  ==========  ======  ===========  =====

rst_n and presetn enter only their synchronizers, and the wire from each
pin to its synchronizer is bounded to one clk period.

6 Scan
======

6.1 Chains
----------

The block has 12 scan chains, from scan_in[k] to scan_out[k], stitched by
location after placement. Each flop passes its inverted output (QN) to the
next flop's scan input, so a chain with an odd number of flops delivers its
bits inverted. scan_out is gated by scan_en and reads 0 in functional mode.

The chains of release 1.0 in run 022, with their lengths from the
placement stage's scan report and their polarity from the project's own
scan shift check on the final netlist, are listed below.

.. table:: Scan chains, release 1.0 (run 022)

   ======  =====  =============  =========
   Chains  Flops  Clocks         Polarity
   ======  =====  =============  =========
   0       1226   pclk then clk  true
   1 - 8   1226   clk            true
   9 - 11  1225   clk            inverting
   ======  =====  =============  =========

The 14,709 flops include every register of the block. Chain 0 starts on the
APB registers and passes from the last pclk flop to the first clk flop
through a lockup latch (scan_lockup_0), which is open while pclk is low. The
latch adds no bit to the chain.

6.2 Shift protocol
------------------

In shift the tester drives clk and pclk from one 100 MHz source with one
waveform (rising at 0 and falling at 5 ns), so both rise on the same edge.
It holds scan_en high, which selects every scan input and opens every clock
gate, and it holds rst_n and presetn high. The shift constraints time the
two clocks as one synchronous pair, with the real latencies of both trees.
The lockup latch gives the hop from chain 0's pclk flops to its clk flops
half a period for setup and half a period of hold margin.

Only shift is a timed test mode. A capture pulse with scan_en low is timed
by the functional constraints alone, which check no hold between clk and
pclk flops, so paths between the two domains are not checked for hold when
the tester pulses both clocks in phase.

7 Power and supply
==================

7.1 Power
---------

On the workload (the sustained mix of HEVC and AV1 candidates of the
testbench, clk at 680 ps, over the workload's first pass) the block draws
113.5 mW at the typical corner (0.7 V, 25 C), in run 022's
sign-off. That is 2.52 W/mm2 over the core. The memories
account for 86.0 mW of it, which rests on their views
(section 9). The activity comes from a simulation without cell delays, so
glitch power is left out.

7.2 Supply grid and connection
------------------------------

VDD and VSS are pins on M9, in 44 VDD and 43 VSS straps 1.5 um wide, which
run north to south over the core from y = 2.151 to 191.709 um in run 022's
routed layouts of all four releases. The straps alternate every 2.7 um.
VDD straps are centred at x = 6.16 + 5.4k um (k = 0 to 43) and VSS straps
at x = 8.86 + 5.4k um (k = 0 to 42). Below them the block has its own M8
mesh, straps on M7, M6 and M5, rails on M2 and M1, and a grid on M4 and M5
around each memory (specification, section 8.4).

The chip's supply must reach the block from above, onto these M9 straps.
The block's IR analysis fed each rail at 20 points on its own straps, in an
array about 50 um apart in x and 50 um apart in y (y = 27.151, 77.151,
127.151 and 177.151 um), which stands for the bump array. The points are
listed in the sign-off configuration. The chip must feed each rail at least
as densely, because a feed at fewer points or at the ends of the straps
adds drop that the block's analysis does not contain.

7.3 IR-drop share
-----------------

The specification limits the static drop on each rail to 3% of the supply,
21 mV at 0.7 V, from the supply to any cell. With the feed points of 7.2,
the block's own grid drops at most 2.41% (16.9 mV)
on VDD and 2.43% (17.0 mV) on VSS at the
workload's power, in run 022's sign-off. The worst drop lies at
HEVC bank 2 near the east edge (x = 232 um, y = 100 um). The chip's grid from the bumps to the feed points on
the block's M9 straps may therefore drop at most 0.57%
(4.0 mV), the rest of the 3% after the block's worst
rail, for the block to stay within the limit.

8 Keep-outs
===========

The block's signals use M1 to M7 (M1 for cell pins and pin access, M2 to M7
routed). Its supply grid has rails on M1 and M2, straps and mesh on M5 to
M9, via stacks through M3 and M4, and a grid on M4 and M5 around each
memory. Every layer from M1 to M9 is thus occupied over the whole
outline. The chip must route no signal over the block on any layer, and on
M9 it may only connect its supply to the block's straps. Chip wires reach
the signal pins from outside the outline, on the pin's layer. The abstract
view of section 2 carries the block's obstructions.

9 Figures on typical memory views
=================================

The fakeram memories have one typical Liberty view, which serves every
corner, and their power is stated, not measured. The figures below rest on
these views and must be checked again with the real memories' views at
each corner.

- Power. The memories' share of the power of section 7.1 comes from the
  typical views' own power tables (65.6 mW in run
  022) and from 20.4 mW stated per memory (1.6 mW for each 64x256 and
  0.3 mW for each 64x28).
- IR drop. The memories' currents in the analysis of section 7.3 follow
  from that power.
- Timing through the memories. Clock-to-output, setup and hold at every
  memory pin come from the typical view, with a 10% derate each way at SS
  and FF. A bank read sets the worst setup slack of run 022's sign-off
  (+5.9 ps at SS, from AV1 bank 0 into lane 1's x_source).

10 Physical verification
========================

In run 022 the sign-off's lvs check passed on release 1.0's layout
(7 of 7 items), and its drc check passed (3 of 3
items, no judged marker). The sign-off's notes of
run 022 set the limits of these checks, as below.

- The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The DRC deck ran on 100 of the die's 500 windows of the die.
  208,008 markers in 14 rules
  that stock blocks also break were not judged.
- The fakeram memories have no layout in the kit. They are empty cells in
  the block's GDS, and both checks took them as their LEF pins.

DRC and LVS must therefore be run again at the chip level, over the whole
die and with the real memories merged.

11 Release 1.1
==============

11.1 Changes at the boundary
----------------------------

Release 1.1 is release 1.0's layout with the candidate count added by an
ECO (specification 12). Pins, outline, keep-outs, supply grid, clocks,
resets and port budgets are those of release 1.0. Each result word carries
the candidate's descriptor count in res_data[61:46] (interface 3.1), and
the ID register reads 0x444B0402. ``make count-views`` writes release
1.1's views into build/count/views/ and ``make count-gds`` its GDS into
build/count/gds/, in the set of section 2.

The Liberty views of release 1.1 carry the block's derates in every delay
arc (5% early and late on cells and wires, 10% on the memories' arcs), as
the sign-off times the block. The SoC must therefore time the drawknife
instance with a cell derate of 1.0, early and late, set on its library
cell after the design-wide derates, while it derates its own cells and
wires as usual. Derated twice, the block's outputs read about 5% of their
path pessimistic. Read back against flat timing of run 022's layout by
the sessions of runs/010-views.rst, with the flat path's reconvergence
credit counted, the views agree within 0.73 ps at every port but the
reset inputs, which are not compared through the models.

11.2 Scan chains
----------------

The 256 flops of the change are shared among the chains, and every chain
now ends at 1,247 or 1,248 flops. They were stitched into clk segments only,
so chain 0 still starts on the APB registers and passes its lockup latch
once. The chains of release 1.1 in run 022, with their lengths from the
ECO's scan report and their polarity from the project's own scan shift
check on the ECO's final netlist, are listed below.

.. table:: Scan chains, release 1.1 (run 022)

   ======  =====  =============  =========
   Chains  Flops  Clocks         Polarity
   ======  =====  =============  =========
   0       1248   pclk then clk  true
   1 - 11  1247   clk            inverting
   ======  =====  =============  =========

Chains 1 to 8 changed polarity against release 1.0, because each took an
odd number of flops (21). The tester's expected shift data must change with
them.

12 Release 2.0, the 1.6 GHz grade
=================================

Release 2.0 is a drop-in for release 1.1 at 625 ps: the same ports, pins,
pin order and outline, with clk at 625 ps (constraints/fast_func.sdc).
Its layout of run 022 meets 625 ps in the sign-off at +4.9 ps
setup and +6.4 ps hold.

12.1 Scan chains
----------------

The grade's chains are stitched anew by release 1.0's stitcher on its own
placement, so their order differs from release 1.1's and test patterns
must be generated from the grade's netlist. The chains of the grade's
layout in run 022, with their lengths from its scan report and their
polarity from make fast-check-scan on its routed netlist, are listed below.

.. table:: Scan chains, release 2.0 (run 022)

   ======  =====  =============  =========
   Chains  Flops  Clocks         Polarity
   ======  =====  =============  =========
   0       1248   pclk then clk  true
   1 - 11  1247   clk            inverting
   ======  =====  =============  =========

12.2 IR-drop share, power and views
-----------------------------------

Run 022's sign-off reads a static drop of 2.30% (16.1 mV)
on the worst rail at HEVC bank 2, within the 2.44% that keeps the
chip's share of section 7.3, and 122.0 mW on the typical
workload at 625 ps. The grid over the HEVC banks is denser than release
1.1's and M6 is thinned over the large macros (specification 13.4). The M9
feed points are those that make fast-power-sources writes from the grade's
own layout. On run 022's layout they equal release 1.1's, since the M9
straps are unchanged.

make fast-views writes the grade's views from its ECO layout, one corner
a session, as release 1.1's are written: LEF, Liberty at SS, FF and TT
with the sign-off's derates on the models' delay arcs, netlist, SPEF of
each corner and the SDC of each mode. fast/port_timing.tcl reads them
back against the flat layout, as release 1.1's were (runs/010-views.rst).
On run 022's views, port by port and with the flat path's reconvergence
credit counted, the outputs read within 0.92 ps of flat timing. The inputs
read up to 3.2 ps worse for setup and up to 4.0 ps better for hold than
flat timing (desc_data[194] at FF), so the SoC must keep 4 ps of hold
margin at desc_data when it times the block through the models.

13 Release 1.2, memory clock gates
==================================

Release 1.2 is a drop-in for release 1.1 at 680 ps: the same ports, pins,
pin order and outline, timed with release 1.0's constraints
(constraints/func.sdc). Each of the 16 memories has a clock gate in its
wrapper, opened by an early superset of the memory's enable, and nothing
of this is seen at the ports. Its layout of run 022 meets 680 ps in the
sign-off at +23.5 ps setup and +5.3 ps hold.

13.1 Memory clock gates
-----------------------

Each gate is an ICGx5 at its macro's clock pin, fed from the register
tree so that the macro pin keeps release 1.0's arrival, 15 ps ahead of
the registers' mean (specification 14.3). The gate's test enable is tied
low, so in shift each macro gets only the edges on which its own enable
acts. The memories are on no scan chain, and test patterns must not count
on a macro clock edge in shift. In run 022 the gates' enables meet setup
at SS by +108.3 ps or more, the macro inputs meet
hold at FF by +11.6 ps or more, and the macro clock pins
see 40.3 to 42.1 ps
of slew at TT.

13.2 Scan chains
----------------

Release 1.2's chains are stitched anew on its own placement, as the
grade's are, so test patterns must be generated from release 1.2's
netlist. The chains are listed below (make lp-check-scan on run 022's
routed netlist).

.. table:: Scan chains, release 1.2 (run 022)

   ======  =====  =============  =========
   Chains  Flops  Clocks         Polarity
   ======  =====  =============  =========
   0       1248   pclk then clk  true
   1 - 11  1247   clk            inverting
   ======  =====  =============  =========

13.3 Power, IR-drop share and views
-----------------------------------

Run 022's sign-off reads 62.99 mW on the workload at the typical
corner at 680 ps, against 114.2 mW for release 1.1, and a static
drop of 0.83% (5.79 mV) on the worst rail, within the
2.44% that keeps the chip's share of section 7.3. The drop is lower than
release 1.1's because the memories' clock pins draw current only in the
cycles in which their gates open. The memory figures rest on the
typical-only views (section 9): their clock pins charge energy on every
edge that reaches them and their stated power is fixed, so the gain on
compiled memories, which gate their own clocks, is smaller. The M9 feed
points are those that make lp-power-sources writes from release 1.2's own
layout. On run 022's layout they equal release 1.1's.

make lp-views writes release 1.2's views from its ECO layout, one corner a
session, by release 1.1's script, since both are timed with release 1.0's
constraints: LEF, Liberty at SS, FF and TT with the sign-off's derates on
the models' delay arcs, netlist, SPEF of each corner and the SDC of each
mode. make lp-views-readback reads them back against the flat layout as
release 1.1's were read (runs/010-views.rst). On run 022's views, port by
port and with the flat path's reconvergence credit counted, the outputs
read within 0.80 ps of flat timing. The inputs read up to 2.5 ps worse for
setup and up to 3.0 ps better for hold than flat timing (desc_data[197] at
FF), so the SoC must keep 3 ps of hold margin at desc_data when it times
the block through the models.
