.. ==========================================================================
.. 004-first-signoff.rst
.. First routed layout and the first whole sign-off run
.. ==========================================================================

=============================================
Runs 004 and 005: first route, first sign-off
=============================================

Run 004 took the placed design of run 003 through the clock trees, repair at
SS (setup) and FF (hold), global and detailed routing, fill, the ECO stage
(which found nothing to repair and copied the routed layout) and the GDS
merge, at commit 78d024b. The layout tool's own figures, with extracted
parasitics, were as below.

.. table:: Routed layout, run 004

   ================================  ================
   Figure                            Value
   ================================  ================
   setup WNS, SS func                +1.5 ps
   hold WNS, FF func                 +4.1 ps
   setup WNS, SS shift               +294.0 ps
   hold WNS, FF shift                +4.1 ps
   router violations                 0
   unrouted nets                     0
   cells (without fill)              78,368
   signal wire                       1,009,254 um
   clk insertion, SS (mean)          258.9 ps
   clk spread at sinks, SS           59.0 ps
   clock slew at registers, SS       40.5 ps
   ================================  ================

The whole sign-off run (run 005) on this layout passed 23 checks, among
them rtl and equiv (the routed netlist proved equal to the RTL and to the
synthesized netlist, with scan_en at 0), lvs, routing, crossings, clocks,
sdc, constrained, exceptions, coverage, mutants (2 of 2 bars) and the
three bench goals. It failed six, with the lines below.

::

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 12 pins over; worst scan_en_buffer_0_84/A 0.3318 ns (at most 0.32)
         fail port_buffers: 48 ports meet logic with no buffer or pad between: desc_data[126], ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000232 ns, load_data[63] to u_loader.write_data[63]; 3 of 33526 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 28.797 % (at most 3), 202 mV at g_hevc_bank[1].u_bank.u_macro (232.063, 89.52)
         fail drop/VSS: 29.871 % (at most 3), 209 mV at g_hevc_bank[1].u_bank.u_macro (232.063, 89.136)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: ... cycle 1: unexpected result on lane 3
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 28 of 'Min. corner-to-corner spacing between two V1 instances' (100 of 500 windows)
   FAIL  record       (no runs/signoff.csv yet)

Diagnosis and what followed:

- gatesim: every run failed in its first cycle, before the core reset had
  reached the result register, whose power-up value the bench took as a
  result. The bench now holds res_ready low until the reset has acted.
- ir: the four HEVC banks drop 200 mV, far beyond the rest of the grid,
  so their supply pins reach the grid through too little metal; the rest
  of the core drops about 45 mV (median at the M1 pins, 6.4%), with 109 mW
  fed at 20 points a rail. The HEVC macros need their own macro grid, and
  the mesh or the feed points need more metal near the heaviest load.
- drc: V1.S.3 is a via-to-via corner rule of the kit's deck that the
  router does not know; stock blocks show none, so the router's via use
  has to change.
- electrical: the scan_en tree's last stage drives too many scan pins, and
  48 input ports drive logic directly without a port buffer.
- slack: three load_data paths miss by under 1 ps, which the ECO stage is
  for.

Power was 109.05 mW on the workload run. The bench figures at this run were
throughput 3.9753, burst rate 1, result latency 9 and rotation rate 1.
