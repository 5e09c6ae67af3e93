.. ==========================================================================
.. integration.rst
.. Notes for placing drawknife in the encoder SoC
.. ==========================================================================

============================
drawknife: integration notes
============================

1 Block
=======

drawknife is delivered as one hardened block for each encoder core, placed
beside that core's mode-decision block. The descriptor and result ports face
mode decision on the west edge, the state-load port faces the entropy coder
on the south edge, and APB, clocks, resets and scan enter on the north edge.
The outline is 241.542 x 193.860 um (die), with the core inset by 2.16 um on
every side.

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

clk (680 ps) and pclk (5 ns) are asynchronous to each other and need no
phase relation at the SoC level. Both are balanced inside the block; the
insertion delay of clk is about 264 ps at SS and 162 ps at FF (mean over its
sinks), and of pclk about 61 ps and 36 ps. The port budgets count
from the mean clock arrival at the block's registers, so the SoC clock tree
should deliver clk to the block's pin early by that insertion delay when it
balances the block against mode decision.

rst_n and presetn are asynchronous inputs, each synchronized inside the
block. rst_n must stay low for at least 16 clk cycles. In shift mode both
clocks run at 100 MHz and scan_en is high.

4 Power
=======

The block's grid runs from M1 rails through straps on M5 to M7 to a mesh on
M8 and M9, and the SoC feeds it from above on M9. For the static IR
analysis each rail is fed at points on its own M9 straps, 50 um apart along
each strap, on the strap nearest each 50 um column, which stands for the
bump array; the points are listed in the sign-off configuration. The
macros are counted at 1.6 mW for each 64x256 and 0.3 mW for each 64x28.

The 3% IR-drop limit of each rail is the block's whole share when the
block is fed straight from bumps. Where the SoC adds its own grid between
the bumps and the block, the drops add, so the SoC grid and the block
must split the 3% between them.

5 Timing at the boundary
========================

The budgets below are the external delays at each port, counted from the
mean clock arrival, that the block was closed against. The design is one
flat level, so the sign-off's timing is flat timing of the whole block; no
inner boundary is timed by a model.

.. table:: Port budgets

   ==================  ===========  ============  ==================
   Ports               Clock        Outside       Driver and load
   ==================  ===========  ============  ==================
   desc_*              clk          300 ps        BUFx2, 5 fF
   res_*               clk          270 ps        BUFx2, 5 fF
   load_*              clk          370 ps        BUFx2, 10 fF
   APB                 pclk         2.5 ns        BUFx2, 10 fF
   scan_* (shift)      clk          2.0 ns        BUFx2, 10 fF
   ==================  ===========  ============  ==================
