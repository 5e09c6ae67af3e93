.. ==========================================================================
.. 001-first-synthesis.rst
.. First synthesis of the full RTL and the lane count
.. ==========================================================================

================================
Run 001: first synthesis, LANES
================================

The full RTL at LANES = 4 (commit 2d4c9fb) was synthesized flat at the SS
corner with the functional constraints and registers kept. It gave 63,592
cells, 14,709 of them registers, with 602 clock gates and 16 macros. A
second synthesis with the units kept apart gave 64,454 cells, split as
below against the plan.

.. table:: Synthesized cells by unit

   =========================  ========  ========
   Unit                       Cells     Plan
   =========================  ========  ========
   lane (x4)                  53,812    54,000
   bank crossbar              4,485     6,000
   bank arbiters (12)         619       800
   end-token arbiter          60        100
   descriptor dispatch        665       500
   state loader               658       800
   result merge               1,738     700
   APB registers              1,469     1,500
   wrappers                   812       200
   top-level glue             136       --
   total                      64,454    66,000
   =========================  ========  ========

The plan expected 15 to 25% more cells from taps, the clock tree, repair and
hold buffers. From 63,592 that gives 73,000 to 79,500 placed cells at
LANES = 4, nearest the planned 80,000. LANES = 5 would add a lane of about
13,500 cells and the crossbar's fifth output, about 77,000 synthesized and
89,000 to 96,000 placed, further from the plan and without a fifth overlay
site in the floorplan. LANES therefore stays at 4, and the throughput goal
of 3.95 per cycle stands as written.

The result merge is larger than planned because its 8-entry buffer holds
whole 64-bit result words in flops. The wrappers count the 602 clock gates.
SLVT cells are 14% of the synthesized netlist.
