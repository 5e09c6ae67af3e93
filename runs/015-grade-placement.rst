.. ==========================================================================
.. 015-grade-placement.rst
.. The 1.6 GHz grade: lane regions, density, channels, threshold voltage
.. ==========================================================================

==========================================================
Run 015: placement of the 1.6 GHz grade, judged on routes
==========================================================

Run 015 searched for a placement of release 2.0, the 1.6 GHz grade
(specification 13), that the global route can carry and that closes
625 ps. Each trial is judged by the global route of fast/route.tcl and
its repair, which runs/global_route_trial.tcl repeats on the trial's
clock-tree database, as the flow's own timing at SS in func mode; the
sign-off reads about 7.6 ps below the flow on routed layouts
(runs/010-flow-against-signoff.rst). Section 4 gives the routed layout
of the trial that was kept, and section 5 what is left open.

1 Runs
======

Every trial starts from the grade's synthesis (tools/fast_synth.tcl, high
effort against constraints/fast_func.sdc: 62,251 cells, 14,965 registers,
28,091.5 um2; gatesyn's estimate misses 625 ps by 72 ps on the FIFO read
pointer into i_index). A trial is a file of settings read over
fast/settings.tcl (FAST_TRIAL): runs/015-trials/NAME.tcl, or
tools/trials/NAME.tcl where it names options of the layout tool's own.
``runs/trial.sh SETTINGS [PRE]`` runs the grade's floorplan, placement and
clock tree into build/fast_NAME and then runs/global_route_trial.tcl.
Trials ran on 3 to 6 threads; the kept trial, rebuilt on 4 and on 6
threads, gave the same global route to the tenth of a ps (-12.9 ps, TNS
-135.1 ps).

2 Trials
========

The table gives the settings that differ from release 1.0's flow (lane
regions of fast/regions.tcl, channel fill and centre passage of
fast/floorplan.tcl, placement density, register threshold voltage, and
the clock tree's options in tools/trials), the worst setup slack and TNS
after placement and after the clock tree (placement parasitics), on the
global route before and after its repair, and the global route's
overflow. Slack and TNS are in ps at SS, func mode.

.. table:: Trials of run 015

   ======  ===========  =======  ====  ====  =====================  ==============  ===============  =========  =================  ========
   Trial   Regions      Channel  Dens  Regs  Clock tree             Placed          Tree             Global     Repaired           Overflow
   ======  ===========  =======  ====  ====  =====================  ==============  ===============  =========  =================  ========
   E       lane_logic   --       0.72  syn   skew 15                -51.7 / -4,239  -67.4 / -6,749   -832.2     -526.6 / -424,446  1,487
   l       lane_logic   --       0.72  LVT   skew 15                -47.4 / -4,183  -95.1 / -5,622   -818.8     -416.5 / -371,263  1,365
   bcd25g  lane_logic   25 + c   0.62  syn   skew 15                --              --               -950.3     -483.4 / -400,923  --
   n       none         --       0.72  syn   skew 15                -47.3 / -3,887  -41.7 / -1,428   -213.0     -122.7 / -12,573   0
   nl      none         --       0.72  LVT   skew 15                -14.3 / -103    -62.0 / -7,140   -307.9     -155.8 / -18,657   0
   nlu     none         --       0.72  LVT   30, useful 40, inp     -14.3 / -103    -59.1 / -5,312   -341.8     -199.5 / -20,296   0
   nd      none         --       0.62  syn   skew 15                -12.9 / -176    -46.1 / -5,786   -231.3     -131.0 / -3,194    0
   ndl     none         --       0.62  LVT   skew 15                +14.5 / 0       -22.6 / -590     -223.8     -207.4 / -13,546   0
   nc      none         40       0.72  syn   skew 15                -23.3 / -696    -37.7 / -2,686   -104.9     -56.2 / -12,891    0
   ncp     none         40       0.72  syn   15, inputs 20          -23.3 / -696    -37.7 / -2,686   -104.9     -56.2 / -12,891    0
   ncl     none         40       0.72  LVT   skew 15                -17.4 / -80     -46.2 / -2,899   -283.1     -78.6 / -14,131    0
   nc25    none         25       0.72  syn   skew 15                -23.1 / -998    -38.3 / -1,940   -121.0     -45.1 / -7,938     0
   nc25i   none         25       0.72  syn   48, inputs 25          -23.1 / -998    -41.2 / -1,559   -112.7     -40.8 / -2,918     0
   nc25u   none         25       0.72  syn   48, useful 30          -23.1 / -998    -41.2 / -1,559   -112.7     -40.8 / -2,918     0
   nc15    none         15       0.72  syn   skew 15                -56.1 / -9,476  -64.5 / -13,836  -101.6     -44.5 / -11,914    0
   ncd25   none         25       0.62  syn   skew 15                -14.7 / -310    -26.6 / -976     -63.6      -12.9 / -135       0
   ncd25g  none         25 + c   0.62  syn   skew 15                --              --               --         -61.1              --
   kept    none         25       0.62  syn   skew 15                -14.7 / -310    -26.8 / -959     --         -10.0              0
   ncd35   none         35       0.62  syn   skew 15                -20.8 / -247    -80.6 / -7,851   --         -81.4              0
   w28     none         25, 28   0.62  syn   skew 15                -68.3 / -11,919 -86.4 / -15,926  --         -96.8              0
   w30     none         25, 30   0.62  syn   skew 15                -37.1 / -2,935  -45.9 / -3,785   --         -32.9              0
   p15     none         --, 15   0.62  syn   skew 15                -45.7 / -3,706  -83.8 / -341     --         -96.6              0
   ======  ===========  =======  ====  ====  =====================  ==============  ===============  =========  =================  ========

E is the plan of specification 13.3 as first written (regions of the
lane's registers and logic less the crossbar, removed after global
placement; fast/settings.tcl before this run), l the same with LVT
registers. Trial n removes the regions (the lanes' planned boxes stay in
the database for the placed-design check), d lowers the placement density,
c holds the channels between the bank columns to a fill (percent; "+ c"
also the centre passage between the two pairs), l swaps registers, clock
gates and lockup latches to their LVT cells after the scan swap. The
clock-tree column gives -max_skew and the options of tools/trials:
-useful_skew, -latency_for_inputs ("inp" is auto). ncp, nc25i and nc25u
start from the placement of nc and nc25; ncd25g's global route is that of
the flow's route stage, which was stopped there. The trials up to ncd25g
kept the channels' fill limits through the clock tree and routing. A DEF
cannot carry a blockage that is both soft and partial, which the early
sign-off refused (DEFPARS-6543), so the flow as kept (fast/place.tcl)
removes them once placement is legal; "kept" is fast/settings.tcl as
committed, built with no trial file, and ncd35, w28 and w30 were run that
way too. In w28 and w30 the second figure of the channel column is
channel_width, the width of the two channels (25 um in release 1.0),
which narrows the passages at the edges and in the centre. In p15 the two
middle bank columns are turned so that their pins face the centre passage
(bank_pins_centre in fast/floorplan.tcl), the channels, each now serving
one column, are 15 um wide, and the centre passage takes 60% of the free
width (34.6 um), with no fill limit. Their global
route figures are those of the route stage after its repair. The global route of the
pre_wide and pre_layers scripts of tools/trials on trial n's tree
(set_opt_config -wide_late_nets 2; routing layers M4 to M7 on the 6,368
nets at bank read and write pins) gave -122.7 and -143.5 ps after repair.

An earlier session placed the same synthesis with regions kept through
repair (trial A, -329.5 ps placed), regions of registers alone (B, -314.5
ps, with wires four times the length that placement assumed), no regions
under set_signoff_aim (C, -126.9 ps) and the regions with repair at 20%
area per percent of period (F, -112.8 ps placed); none was carried to the
global route, and their builds are gone.

3 Findings
==========

Lane regions. Every trial with the lanes in their half of their band
overflows the global route by 1,365 to 2,433 gcell edges, in the passage
between the two pairs of bank columns at about (104 to 120, 50 to 143) um:
3,862 nets must cross that area's edge where the router counts 3,694
tracks. Each lane reads each of the twelve banks, whose pins face the
channels of the middle band, so with the lanes held to the north and
south bands all read data leave the middle band through its three
passages; the repair on those routes ends 416 to 527 ps short. Channel
fill and density do not change that (bcd25g, -483.4 ps). Without regions
the lanes spread over the middle band's channels as in release 1.0, and
no trial overflows.

Register threshold voltage. LVT registers shorten clock-to-output by 18 to
27 ps (SDFHx1 at SS) and improve placed timing, but in every one of four
pairs (n-nl, nd-ndl, nc-ncl, E-l) the tree and the global route read worse,
by 16 to 76 ps after repair. The cause was not traced in this run.
Synthesis's registers stay.

Skew on purpose. With the tree bounded to 15 ps, laypnr keeps 39 ps back
for the tree (CTS-0911), so -latency_for_inputs changes nothing (ncp
equals nc). With the bound at 48 ps, -latency_for_inputs 25 and
-useful_skew 30 give the same tree as each other (nc25i, nc25u) and no
gain on the worst ends, which are port paths from load_valid.

Channels and density. In trial n the worst ends are bank reads into the
lanes' source registers (x_source) and the loader's write data into the
banks, whose wires read 1,000 to 5,000 ps per mm on the global route
against 320 to 335 ps per mm at best, with detours up to 2.06 times the
distance: the channels beside the bank pins are full of cells, so the
wires leave the pins around them. Holding the two channels to 40% and
then 25% fill cut the repaired miss from 122.7 to 56.2 and 45.1 ps; 15%
gained nothing more and cost TNS. A density of 0.62 in place of 0.72 cut
TNS by three quarters on its own (nd) and, with the channels at 25%, left
the repaired global route 12.9 ps short on 12 ends, all of them port
paths from load_valid into the loader (ncd25). Holding the centre passage
too pushed the north-south wires elsewhere and cost 48 ps (ncd25g).

The kept settings are those of ncd25: no regions, channels at 25%,
density 0.62, synthesis's registers, the tree bounded to 15 ps
(fast/settings.tcl).

4 Routed layouts
================

The route stage (fast/route.tcl) ran to its end on six layouts, on six
threads in about 16 minutes each (ncd25g here with the fill limits removed
after placement, as in the kept flow; its global route read -33.7 ps). None closed its detailed route, so the
stage stopped at extraction each time (RCX-0577: the extractor keeps no
parasitics of a layout with faults). Where the router's last call left
the layout, repair_routed_timing first timed it on its own extraction;
those figures are below (ps at SS, func; hold at FF).

.. table:: Routed layouts of run 015

   ======  ========================  ===============  ======  ==============================
   Trial   Setup, routed             Hold, routed     Faults  Router's last count and place
   ======  ========================  ===============  ======  ==============================
   kept    -58.0 (TNS -639.8)        +3.1             69      M6 shorts over AV1 bank 3
   ncd25   -60.8 (TNS -879.7)        +3.0             52      M6 shorts over AV1 bank 5
   w28     -91.9 (TNS -23,177.0)     +1.8             79      --
   ncd25g  -237.8 (TNS -6,378.1)     -0.4             116     --
   nd      --                        --               514     centre passage, south mouth
   n       --                        --               2,533   --
   ======  ========================  ===============  ======  ==============================

On the kept layout and on ncd25 the extracted setup reads 48 ps worse
than the repaired global route, where release 1.0's routed setup read 10
to 20 ps better. Both repair rounds on extracted wires were undone, the
first because it brought new router faults, the second for too little
gain. The router's note names the cause: wires over the AV1 banks of the
two middle columns, where the M5 to M7 supply straps leave few tracks.
The layout figure (make fast-layout-figure, doc/figures/layout_fast.png,
from the kept layout) shows why: with the channels at 25% the crossbar
and the state loader fill the passage between the two pairs of columns,
whose banks face the channels, so their wires to the bank pins cross the
banks. Widening the channels to 28 and 30 um did not close the route
either (w28, 79 faults; w30 stopped with 125 left at its 39th count), nor
did holding the fill to 35% (ncd35, stopped after its global route read
-81.4 ps). Turning the middle columns to face the centre passage, where
the crossbar stands (p15), gave up 87 ps on the global route (-96.6 ps)
and did not route either: it was stopped at its 55th count with 596
violations, most where bank 5's lowest pins meet the south band. A second detailed_route call on ncd25's layout left 32 of 29
faults; ripping up the 2,830 nets whose wires' bounding boxes come within 0.5 um of a
fault and routing them again left 87 (2,675 nets and 101 on the kept
layout). These two were scratch sessions on the routed databases, not
committed.

CI's run of the grade's flow from a clean clone of commit b651b9f (make
test, 34 minutes in all, 30 of them in the grade's group) rebuilt the kept
layout to the same figures: -10.0 ps on the global route, -58.007 ps
routed, 69 faults.

The kept layout's placed-design check passes (make fast-check: 70.06%
utilization of the core, 12 chains of 1,247 or 1,248 flops); its lanes
lie 48 to 50% inside their planned boxes (make fast-check-lanes fails);
27.5% of its 80,455 cells are SLVT (make fast-check-layout-figures); its
routed netlist is proved equal to release 1.1's patched RTL by way of the
synthesized netlist (make fast-equiv, both jobs exit 0); the early
sign-off of its placed layout passes its five checks; scan shifts through
all 12 chains of its routed netlist (make fast-check-scan: chain 0 true,
chains 1 to 11 inverting) and every control output is known after reset
(make fast-check-reset). The loop check fails, since the extractor keeps
no parasitics of a layout with faults (make fast-check-loop, RCX-0577).
make fast-gds and make fast-views have not run, for the same reason, so
fast/views.tcl is untried.

5 Attempts and what is open
===========================

Three different attempts at 625 ps were made, each recorded above:

1. The plan of specification 13.3, lanes held in their bands beside their
   overlays (E, l, bcd25g): the global route overflows, -416 to -527 ps.
2. The lanes free, with the means of the tree, threshold voltage, routing
   layers and wide nets (n, nl, nlu, ncp, nd, ndl, nc25i, nc25u and the
   pre scripts): -122.7 ps at best after the global route's repair.
3. The bank channels held to a fill and a lower density, then widened or
   turned (nc, nc25, nc15, ncd25, ncd25g, kept, ncd35, w28, w30, p15):
   -10.0 ps after the global route's repair, -58.0 ps routed and extracted, with 29 to 116 router
   faults over the middle banks.

625 ps stays open, with the best figure -58.0 ps (kept layout, flow's
extraction) and the cause in section 4: the bank reads into the lanes'
source registers and the loader's writes cross the die through channels
and over banks that do not hold their cells and wires, and the routed
wires read 48 ps slower than the global route foretold. Next steps that
the findings point to: thinner supply straps over the banks within the
2.44% drop, and the crossbar's muxes kept beside the bank pins by a
region of their own. tb/pending lists the misses.
The grade has no GDS, views, sign-off run or own checks of a routed
layout, since no layout routes clean.
