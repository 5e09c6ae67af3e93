.. ==========================================================================
.. 018-release-1.2-layout.rst
.. Release 1.2 laid out and signed off with gated memory clocks
.. ==========================================================================

===========================================================
Run 018: release 1.2, memory clock gates at 680 ps
===========================================================

Run 018 lays release 1.2 out from synthesis on the grade's bank field at
680 ps, proves it the same as release 1.1 in three parts, and signs it off
once with --record (commit 0bc039c for the layout, c0687d5 for the
recorded figures; the layout, proofs and sign-off ran in the working
build folder on a machine of 15 cores). The sign-off gave SIGNOFF PASS
for drawknife_lp with 30 checks passed, and 60.79 mW on the workload at
the typical corner, against the 70 mW goal and release 1.1's 114.4 mW.

1 Change
========

lp/rtl.patch gives each memory wrapper a clock gate beside its macro and
an input clock_enable, and keeps ce_in on the exact chip_enable. A base
bank's gate is opened by its own chip_enable, which is formed before
arbitration; an overlay's by i_av1_hit or ev_live (specification 14.2).
The gate's test enable is tied low. The patch applies to the grade's RTL
for the layout and to release 1.1's RTL for the first proof.

The gate is sized from the views with lp/gate_size.tcl: a 64x256 clock
pin behind each size, a 40 ps edge at the gate, no wire.

::

   gate (ss)                  delay ps    slew ps   setup ps
   ICGx1_ASAP7_75t_R             183.6      267.5       62.3
   ICGx4_ASAP7_75t_R              76.0       71.3       67.2
   ICGx5_ASAP7_75t_R              71.8       59.7       67.7
   gate (tt)
   ICGx4_ASAP7_75t_R              52.3       44.6       48.2
   ICGx5_ASAP7_75t_R              50.4       37.6       45.6

ICGx5 leaves room for the wire under the 60 ps clock slew at TT, and
lp/cts.tcl sizes the 16 gates to it before the tree is built.

2 Layout
========

Synthesis (release 1.0's script) gave 64,195 cells and met 680 ps by its
estimate with 2 ps to spare. The stages are listed below; slacks are the
flow's own, at SS (setup) and FF (hold), in ps.

.. table:: Release 1.2's stages (run 018)

   ==============  =======  ======  ========  ===  ======  =========
   Stage           Setup    Hold    Overflow  DRC  Cells   Wall (s)
   ==============  =======  ======  ========  ===  ======  =========
   placement       -8.4     +12.0   --        --   --      --
   clock tree      +5.4     +5.6    --        --   --      190
   global route    -79.2    -11.4   0         --   --      --
   after repair    +19.2    +6.2    0         --   --      --
   routed          +17.7    +6.0    0         0    78,244  203
   ECO             +17.7    +6.1    0         0    78,246  56
   ==============  =======  ======  ========  ===  ======  =========

The placement's worst end was an AV1 update loop (-7.0 ps). The tree
step hung each memory gate from the register tree: the registers' mean
arrival at SS was 310.8 ps, the macro target 295.8 ps, and the macro pins
arrived at 285.4 to 322.6 ps (macro_clocks.rpt), each gate taking 72 to 90
ps with its wire. The ECO stage put back two port buffers and found no
register for an LVT swap. The route and ECO had no router fault.

The grade's lanes check on release 1.2's ECO layout (make lp-check-lanes)
finds each lane's registers 68.1 to 81.1% inside its half band (lane 0
81.1%, lane 1 68.1%, lane 2 80.4%, lane 3 74.3%), as for release 2.0, and
the regions 60.2 to 63.4% full. It fails, as release 2.0's does, because
only the crossbar slices are held by region. make lp-check passes
(utilization, macros, pins, layers and the 12 chains).

3 Proofs and simulations
========================

Each part of the proof of sameness ran in the working build folder. The
results are listed below.

.. table:: Proofs of release 1.2 (run 018)

   ====================  ==========================================  ======  =====================================
   Target                Claim                                       Exit    Result
   ====================  ==========================================  ======  =====================================
   lp-equiv-rtl          synthesized netlist = release 1.1's RTL     0       equivalent, 16 boxes compared at
                         with lp/rtl.patch, macros boxed                     their pins
   lp-equiv              routed netlist = synthesized = lp RTL       0       equivalent (both jobs)
   lp-wrapper-proof      gated wrapper = ungated, cover assumed      0       four jobs, both widths both ways;
                                                                             64x28 in 3 to 4 s, 64x256 in 86 to
                                                                             89 s
   lp-enable-proof       chip_enable implies clock_enable, all 16    0       16 of 16 proved, every state, 9 s
   lp-wrapper-sim        gated against ungated, random, 3 seeds      0       8,194 cycles a width and seed, 0
                                                                             mismatches
   ====================  ==========================================  ======  =====================================

The two known faults were each seen to fail. lp_overlay_gate (the overlay
gate without ev_live) fails the enable proof at the four overlays (the 12
banks are proved) and fires gate_covers_enable in 10 of the bench's 12
tests (workload 1,002 times, reuse 295). lp_gate_drops_writes (the 64x256
wrapper's gate closed on writes) fails both 64x256 wrapper proofs (exit
1, 16,640 points that differ) and the wrapper simulation (8,129
mismatches on every seed); the 64x28 proofs and the enable proof pass on
it, as they should. The sign-off plants both, and both were caught in
its faults check (10 of 10).

lp-wrapper-proof synthesizes one side of each job, so that side rests on
the synthesis tool's own check. eqcheck refused the two other settings
that were tried (tools/README.rst, section 7).

4 Memory activity
=================

make lp-activity counts each memory's enable and gate over the workload
window of the bench (452.5 to 1676.4 ns, 1,800 clk edges). The shares are
listed below against the plan's estimate, which counted the same enables
per descriptor on the model's traffic.

.. table:: Enabled and gate-open shares on the workload (run 018)

   ========================  =========  ===============  ==============  ========
   Memories                  Macros     Enabled          Gate open       Estimate
   ========================  =========  ===============  ==============  ========
   AV1 base banks            8          6.7 to 14.2%,    as enabled      about
                                        mean 9.8%                        11%
   HEVC base banks           4          13.8 to 18.9%,   as enabled      about
                                        mean 16.4%                       20%
   lane overlays             4          8.8 to 13.2%,    20.3 to 32.0%,  about 12%
                                        mean 10.3%       mean 25.7%      and 33%
   ========================  =========  ===============  ==============  ========

A macro's clock pin thus toggles in 15.4% of cycles on the mean, about 2.5
of 16 macros a cycle, against about 2.1 by the exact enables.

5 Sign-off
==========

``signoff run signoff/drawknife_lp.toml -j 8 --record`` on commit 0bc039c's
build, 2,326 s:

::

   PASS  slack        36 of 36 items passed, 458 s
   PASS  power        4 of 4 items passed, 1235 s
   PASS  ir           2 of 2 items passed, 1418 s
   PASS  faults       10 of 10 items passed, 204 s
   SIGNOFF PASS drawknife_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

The key figures are listed below.

.. table:: Release 1.2's sign-off (run 018)

   ===============================  ===============  =====================================
   Figure                           Limit or goal    Release 1.2
   ===============================  ===============  =====================================
   setup slack, SS, func            >= 0             +14.6 ps, load_data[85] into the
                                                     loader's write register
   hold slack, FF                   >= 0             +6.2 ps, r_kind into x_overflow's
                                                     scan input (lane 1)
   slew at every pin, SS            <= 320 ps        273.7 ps
   clock slew at registers, TT      <= 60 ps         27.2 ps
   port-register skew               <= 34 ps         17.5 ps
   static IR drop, worst rail       <= 2.44%         0.90% (6.33 mV, VSS)
   power, workload, typical         <= 70 mW         60.79 mW
   placed cells                     estimate         78,246 (cell area 12,209 um2)
   SLVT share (make lp-check-own)   <= 35%           17.4%
   mutants caught                   85%, 70%         96.7%, 95.0%
   coverage, lines and branches     >= 90%           100%, 100%
   throughput, burst, latency       3.95, 1, 10      3.9838, 1, 9
   frozen pins, order, outline      release 1.1's    0 changes
   ===============================  ===============  =====================================

The own checks passed on the ECO layout (make lp-check-own, 4 of 4): scan
shift through all 12 chains (chain 0 true, 1 to 11 inverting), every
control output known after reset in the RTL, the synthesized and the
routed netlist, the update loop at +26.4 to +32.1 ps and the X stage into
the update register at +20.6 to +33.9 ps in each lane with and without the
exceptions, and 17.4% SLVT cells.

5.1 Memory gates
----------------

make lp-gate-report reads the sign-off's endpoint slacks and its layout
and parasitics. The gate enables' setup slack at SS reads +106.9 ps (HEVC
bank 1) to +241.3 ps (lane 0's overlay), the base banks +106.9 to +178.3
ps and the overlays +175.8 to +241.3 ps. The macro inputs' hold at FF reads
+9.1 ps at worst (lane 0's overlay, wd_in[46]); the base banks read +17.4
to +62.7 ps. The slew at the macro clock pins is 63.4 to 65.4 ps at SS,
40.4 to 42.1 ps at TT (under 60 ps) and 28.5 to 30.2 ps at FF.

5.2 Power
---------

The sign-off's power check gives the parts below, on the workload window
at the typical corner. Release 1.1's come from ``signoff run
signoff/drawknife_count.toml --only power`` on its layout in the working
build folder (the layout of run 014, bit for bit), which gave 114.43 mW as
run 014 did.

.. table:: Power parts, release 1.1 against release 1.2, mW (run 018)

   =========================  ===========  ===========  ========
   Part                       Release 1.1  Release 1.2  Change
   =========================  ===========  ===========  ========
   macros, views              65.61        12.09        -53.52
   macros, stated power       20.40        20.40        0
   clock                      8.93         10.63        +1.70
   sequential                 8.97         9.37         +0.40
   combinational              10.52        8.29         -2.23
   total                      114.43       60.79        -53.64
   =========================  ===========  ===========  ========

The gates take 53.5 mW off the memories' views, which is the clock-pin
energy of the edges they stop. The 16 gates themselves draw 0.06 mW. The
new layout on the grade's field, synthesized for 680 ps at medium effort
and repaired at normal effort, gives 2.2 mW less combinational power and
2.1 mW more in the clock tree and registers, about even. Leakage is 2.28
mW in both, 2.06 mW of it in the macros' views and 0.18 mW in SLVT cells,
so fewer SLVT cells would save little at the typical corner.

The per-instance power shows one more part with idle activity that an
enable in the logic could stop: the 1,447 registers with a load enable
(held by a multiplexer) are clocked on every edge and draw 2.71 mW, where
the 13,518 other registers, most of them behind the RTL's clock gates,
draw 6.66 mW. A trial synthesis with the enables turned into clock gates
(tools/trials/clock_gating_synth.tcl) gave 207 gates for 1,126 of those
bits and 63,065 cells, missing 680 ps by 3 ps by its estimate. The trial
was laid out by release 1.2's flow in a build folder of its own (``make
lp-eco SYNTH_SCRIPT=...`` with this script, in a work tree of commit
6443b17, where it stood in runs/018-trials/) and routed with no fault in 76,522 cells, and the
sign-off's power and slack checks (``--only power`` and ``--only
power,slack``) read it as below.

.. table:: Enable gating trial against release 1.2, mW (run 018)

   ==============  ===========  =====  ========
   Part            Release 1.2  Trial  Change
   ==============  ===========  =====  ========
   clock           10.63        9.96   -0.67
   sequential      9.37         7.98   -1.39
   combinational   8.29         8.20   -0.09
   macros          32.49        32.49  0
   total           60.79        58.63  -2.16
   ==============  ===========  =====  ========

The trial met setup by +19.2 ps and hold by +5.4 ps in the sign-off's
slack check. No other check of the sign-off, no proof and no own check was
run on it. It was not taken into release 1.2, whose release run had
started on commit c0687d5 with the goal met at 60.79 mW; it stands as the
next recovery, worth 2.16 mW (3.6%) on this workload, and needs the whole
sign-off and the equivalence jobs with the inferred gates before it can be
released.

6 Views
=======

make lp-views wrote release 1.2's views from its ECO layout, one corner a
session, and make lp-views-readback read them back against the flat
layout. The worst slack of each port group, flat against the Liberty model,
is listed below in ps.

::

   group   ports    check    ss flat    model  diff.  crpr   ff flat    model  diff.  crpr
   desc    inputs   setup       35.8     35.9   +0.1   0.0     174.6    174.7   +0.1   0.0
   desc    outputs  setup       74.4     64.5   -9.9   9.6     209.6    200.6   -9.0   8.7
   res     inputs   setup       33.0     33.1   +0.1   0.0     181.5    181.5   +0.0   0.0
   res     outputs  setup       73.1     63.1  -10.0   9.6     234.1    225.2   -8.9   8.7
   res     outputs  hold        99.7     90.1   -9.6   9.6      46.2     34.5  -11.7  11.5
   load    inputs   setup       18.8     18.9   +0.1   0.0     138.8    138.8   +0.0   0.0
   load    outputs  setup       47.4     37.2  -10.2   9.6     162.1    153.2   -8.9   8.7
   apb     inputs   hold        26.7     26.5   -0.2   0.0       6.2      6.1   -0.1   0.0

Inputs agree within 0.2 ps, and the outputs read worse through the models
by the flat path's reconvergence credit, within 0.4 ps. Port by port the
differences beyond the credit lie between -1.07 and +1.11 ps.

7 What was not done or not checked
==================================

- The lanes check fails on release 1.2's layout as on release 2.0's
  (section 2); it is not a CI check of release 1.2.
- The memory figures are estimates on the typical-only fakeram views,
  which charge the clock pin on every edge and state a fixed power. A
  compiled memory gates its own clock on its enable, so on real memories
  the saving is the clock pin, the gated branch of the tree and the
  memory's idle clock power, and it is smaller.
- The locked bench run in the simulator of the own checks (make lp-bench)
  fails the latency and random tests on a tag-array assertion
  (tag_array.sv line 100) that fires the same way on release 1.1's and the
  grade's RTL in that simulator; the sign-off's bench passes all 12 tests.
  The cause was not looked into.
