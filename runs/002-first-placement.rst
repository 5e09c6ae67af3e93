.. ==========================================================================
.. 002-first-placement.rst
.. First placement and global route of the full design
.. ==========================================================================

===========================================
Runs 002 and 003: first placement and route
===========================================

The synthesized netlist of run 001 was placed in the banded floorplan: core
236.95 x 189.54 um (die 241.27 x 193.86 um) at 66.0% utilization and an
aspect ratio of 1.25, 16 macros in N and FN orientation, scan flops swapped
in and 12 chains of 1,225 to 1,226 flops stitched by location. Timing is at
SS with placement parasitics and ideal clocks, with scan flops, clock gates,
5% OCV, 10% on the macro views and 20 ps uncertainty.

Straight after global placement the tag compare missed by 151.5 ps: the FIFO
head's read-pointer multiplexer fans out to all 64 tag comparators (43
loads, about 120 ps of buffering) before a 64-way reduction into the tag
index. Setup repair at placement was added to the place stage and closed
every group, as below.

.. table:: Worst slack by path group, ps

   =========================================  ===========  ============
   Path group                                 Run 002      Run 003
   =========================================  ===========  ============
   AV1 update loop (ur_word to ur_word)       -27.1        +12.0
   bank request to grant (macro address)      -16.8        +43.1
   request, grant, lane advance               -81.3        +19.7
   macro read, crossbar, lane register        -58.5        +30.4
   tag compare to issue register              -151.5       +26.7
   issue register to overlay address          -49.7        +48.1
   input ports                                --           +21.5
   output ports                               --           +66.7
   =========================================  ===========  ============

The request and grant round trip of review finding DR-11 has 19.7 ps left
after repair, and the port paths of DR-14 21.5 ps (input) and 66.7 ps
(output). The tag compare stays the longest path before repair; registering
the FIFO head would take about 100 ps off it if later stages need it.

The first global route (run 003) has no overflow on any layer, with usage of
20% on M2, 21% on M3, 30% on M4, 16% on M5, 30% on M6 and 19% on M7, and
1,122,429 um of wire. The congestion map's worst spot, 122% before detailed
routing, is at the pin edges of the inner AV1 bank columns (x near 70 and
150 um), not in the 25 um channels, which answers review finding DR-8. Lane
regions per band were tried and dropped: WNS fell to -37 ps and the router
forecast rose from 3,656 to 8,385 first-pass violations. The band stack
needs 191.2 um and the core at 66% is 189.54 um high, so the gaps between
bands are 0.72 and 1.44 um instead of 2 um; the macros are legal.

Hold (-4.9 ps with ideal clocks) was left for the clock-tree stage, and
the sign-off tool's early run passed lock, placement, constrained,
exceptions and sdc on this placement.
