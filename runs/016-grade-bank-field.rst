.. ==========================================================================
.. 016-grade-bank-field.rst
.. The 1.6 GHz grade on the bank field of specification 13.4
.. ==========================================================================

=========================================================
Run 016: the grade's bank field, routed clean at 625 ps
=========================================================

Run 016 is the grade's fourth layout attempt, different in kind from run
015's three: it changes the crossbar and the grid over the macros instead
of the placement around them (specification 13.4). Every trial starts from
the grade's synthesis of its own RTL, release 1.1's with fast/rtl.patch
(63,652 cells, 14,965 registers, area 28,150.9 um2; gatesyn's estimate
misses 625 ps by 66 ps on a lane's FIFO read pointer into i_overflow), and
runs on six threads. Slack and TNS are in ps at SS, func mode, hold at FF.

1 Crossbar slices and equivalence
=================================

fast/rtl.patch adds bank_slice.sv, one instance per channel inside the
crossbar, and keeps the slices' words as the nets u_crossbar.channel_data.
Synthesis keeps all 1,880 used bits of them (bits 234:0 of 2 channels
times 4 lanes), so each channel's OR of four banks is a cone of its own
(2,081 and 2,082 cells of 277 um2 at the floorplan). make fast-equiv-rtl
proves the grade's synthesized netlist equal to release 1.1's patched RTL
(eqcheck exit 0, 22 s), and make fast-equiv proves the same netlist, and
the routed one, equal to the grade's RTL. A copy of the grade's sources
with the slices' select index turned (bank b read with the grant of bank
b xor 1) did not pass: eqcheck ran out of its 1,800 s wall budget and
ended with exit 2 (INCONCLUSIVE), so make failed; it found no
counterexample in that time.

2 Grid over the macros
======================

make fast-ir-estimate (vectorless, 0.2 toggles a cycle, SS, the sign-off's
M9 feed points) on one placed layout with the grids swapped
(runs/016-trials has no file for this: the grid was rebuilt on copies of
the placed database, and the figures are for comparing grids only):

.. table:: Static drop estimate by grid, same placement

   ===================  ==================  ==========  ========  ==========  ====================
   Grid                 Block VDD / VSS mV  AV1 banks   Overlays  HEVC banks  Free M6 tracks, bank
   ===================  ==================  ==========  ========  ==========  ====================
   dense (release 1.1)  14.67 / 14.03       6.79        5.23      14.67       562 of 732
   thinned, 1 pair      20.78 / 22.01       20.04       22.01     14.90       722
   thinned, 2 pairs     15.03 / 14.34       10.86       9.88      15.03       712
   thinned, 3 pairs     14.96 / 14.28       8.46        7.32      14.96       702
   ===================  ==================  ==========  ========  ==========  ====================

Three pairs are kept (grid_over_macros thinned, macro_m6_pairs 3). On the
kept placement the estimate reads 14.72 / 14.04 mV with them and 14.46 /
13.83 mV with the dense grid. The whole sign-off of that layout read 2.70%
(VDD) and 2.71% (VSS) at HEVC bank 2 against 2.44%: the drop at the HEVC
banks, which the thinning does not touch, grows with the clock. A grid of
their own over the HEVC banks (hevc_grid_pitches, M5 every 0.9 um and M6
every 1.35 um) brings the estimate there from 14.72 to 12.40 mV (M5 and M6
every 1.35 um: 12.82; both every 0.9 um: 11.77), and is kept.

3 Track budget
==============

make fast-track-budget on the placed layouts, column cuts (nets against
free tracks on M2, M4 and M6; "out" runs the horizontal leg of a
connection with one end in the band outside the band, "in" inside it):

.. table:: Column cuts of the middle band

   ============================  =====  =========  ===========  ===========  =========
   Field                         Free   Banks 0/1  Banks 2/3    Banks 4/5    Banks 6/7
   ============================  =====  =========  ===========  ===========  =========
   release 1.0's, run 015 kept   1,061  139 / 596  742 / 1,304  671 / 1,662  234 / 670
   every field region held (a)   1,061  396 / 455  727 / 1,584  536 / 1,468  660 / 878
   slices held, thinned (kept)   1,396  143 / 248  619 / 1,051  639 / 960    372 / 598
   ============================  =====  =========  ===========  ===========  =========

Release 1.0's field and the field with every region held read over supply
at the middle columns; the kept field stays under 76% there. Its channel
mouths read 27.6 to 33.4% and its channel middles 6.5% (west) and 3.4%
(east), so the loader's write bus did not need to be steered over the
bank columns; no route guide does so. The centre passage's south edge is
its fullest cut at 64.2%. Each lane's longest bank-read wire reads 245,
365, 264 and 286 um on the kept layout (81 to 120 ps at 0.33 ps per um)
and 197 to 238 um with every field region held, all over the 27 ps wire
budget; the kept layout's bank reads still close (section 5).

4 Trials
========

The trial files are in runs/016-trials: settings read over
fast/settings.tcl (FAST_TRIAL), and for two trials a patch applied to the
checkout first. "Kept" is fast/settings.tcl as committed.

.. table:: Trials of run 016

   ======  ===============================  ========  =================  ================  ========  ===============  ======
   Trial   Regions                          Grid      Placed             Tree              Global    Routed           Faults
   ======  ===============================  ========  =================  ================  ========  ===============  ======
   a       all but dispatch, ports' regs    dense     -121.5 / -46,464   -108.2 / -77,225  -299.0    --               --
   b       all                              dense     -270.1 / -160,670  --                --        --               --
   c       slices, X stages, lanes          thinned   -101.4 / -21,162   -93.8 / -43,920   --        --               --
   kept    slices                           thinned   +1.6               -26.0 / -566      -7.2      -0.2 / -0.2      0
   e       slices, ports kept from repair   thinned   -13.8 / -293       -60.7 / -7,133    -37.4     -18.3 / -913     0
   ======  ===============================  ========  =================  ================  ========  ===============  ======

Trial a (field_registers.tcl with field_registers.patch) is the plan of
specification 13.4 with the loader's and result merge's registers alone at
their pins; b (field_all.tcl) holds their whole units and the dispatch as
well; c (field_lanes.tcl) holds the lanes in their half bands without
the ends of their channels and no port units; e applies ports_kept.patch
(each port's net and buffer kept from repair, and a 10 ps margin in the
route stage). Global is the route stage's global route after its repair,
routed the extracted timing after the repair on extracted wires, with
its TNS.

Lane regions. Held in their half bands, the lanes stretch between their
overlays in the corners and their X stages on the centre line, and the
lanes' own paths (FIFO read pointer to i_index, c_width to a_operand,
x_source into ur_word) lengthen to 60 to 70 um of distance. The control
paths between the lanes and the units at the west edge (the end token
into the result merge, i_kind into room_one, desc_data into
desc_lane_ready) run 114 to 220 um. With the lanes' channel ends in the
channels the bank pins' escapes congest: trial a's global route had 37% of
the die above what the detailed route can fill, tightest at bank 5's pins
(150.5, 59.3) um, and after its repair the bank reads and the loader's
writes read 2,000 to 3,600 ps per mm. Holding the port units whole (b) or
dropping the channel ends (c) did not recover placement. With only the
slices held, the lanes spread as in release 1.0 and the read words leave
the channels from cells that stand in them (each channel 17% full).

Port buffers. On the kept layout the route stage's repair joined
desc_data[94] and desc_data[95] straight to an OR gate, which the
sign-off's electrical check failed (port_buffers). Keeping every port's
net and buffer from repair (e) cost 18 ps, so the grade's ECO stage
(fast/eco.tcl) puts the two buffers back on the routed layout instead and
routes the 12 nets touched again (0 faults). Release 1.0's ECO stage on the
same layout had cost 3.9 ps and inserted 746 hold buffers. The ECO's
repair on extracted wires found no gain at margins of 1, 3 and 10 ps.

The kept layout, rebuilt from a clean build folder with the committed
settings, gave the same routed DEF byte for byte. Its route stage took
306 s; 77,422 cells, 1,045,719 um of signal wire. Its global route read
-7.2 ps after repair and the extracted route -0.2 ps, so on this field the
routed timing reads better than the global route, as in release 1.0.

The kept layout of the table is the one before the HEVC banks' straps.
Rebuilt with them (commit 13afc08), placement read -45.8 ps, the tree
-32.0 ps (TNS -1,928), the global route -4.1 ps after its repair, and the
route stage +3.5 ps setup and +6.5 ps hold with no router fault, in
253 s; the ECO stage added no port buffer, swapped no register and ended
at +4.4 ps. That layout is the one signed off.

5 Sign-off
==========

``make signoff`` in a clean clone of commit 528ced4 rebuilt release 1.0's
layout, applied release 1.1's ECO and built the grade. It gave SIGNOFF
PASS for drawknife (29 passed) and drawknife_count (30 passed), with the
own checks passing on both layouts, and built the grade's layout to the
same figures as in section 4. runs/signoff.csv had no row for
drawknife_fast, so the grade's sign-off inside the recipe would fail its
record check; the recipe was stopped there, and the grade's sign-off was
run by hand in the same clone with ``--record`` (the recipe's
FAST_SIGNOFF_FLAGS form), followed by ``make fast-check-own``. It gave
SIGNOFF PASS for drawknife_fast (29 passed; lock, antenna, rebuilt, levels
and record not applicable, the last because the run wrote its 20 figures),
and the own checks passed (4 of 4). The row it wrote is committed in
runs/signoff.csv.

::

   SIGNOFF PASS drawknife: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS drawknife_count: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS drawknife_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

.. table:: Sign-off of release 2.0, run 016

   ==============================  =================================
   Figure                          Release 2.0
   ==============================  =================================
   setup slack, SS, func           +2.8 ps (load_valid into the
                                   loader's beat_count[2])
   hold slack, FF                  +5.5 ps
   static IR drop, worst rail      2.30% (16.1 mV)
   power, workload, typical        121.9 mW
   clock slew at registers, TT     26.1 ps
   port-register skew, clk         13.0 ps
   worst pin slew, SS              244.8 ps
   placed cells                    77,205
   router violations, DRC, LVS     0, clean, clean
   coverage, mutants               100%, 100%; 100%, 95.0%
   planted faults                  8 of 8
   ==============================  =================================

The mutation check's one surviving control mutant (102 in this run) is
release 1.0's mutant 101 of specification 11.1, the EV parity compare in
X, at the same statement of the grade's lane.sv. The own checks passed on
the grade's layout: scan shift through all 12 chains (chain 0 true,
chains 1 to 11 inverting), every control output known after reset, the
update loop at +15.2 to +17.1 ps and the X stage into the update register
at +10.5 to +16.3 ps in each lane with and without the exceptions, and
23.1% SLVT cells.

6 Views
=======

make fast-views wrote the grade's views from its ECO layout, one corner a
session. fast/port_timing.tcl read them back as run 010 did for release
1.1, with the grade's constraints and 625 ps clock: the worst slack of
each port group, flat against the Liberty model, in ps.

.. table:: Port slack, flat against model, release 2.0

   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   Group      Ports    Check   SS      SS      Diff.  CRPR   FF      FF      Diff.  CRPR
                               flat    model                 flat    model
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   desc_*     inputs   setup   9.2     9.4     +0.2   0.0    130.2   130.4   +0.2   0.0
   desc_*     inputs   hold    36.2    35.8    -0.4   0.0    20.8    20.5    -0.3   0.0
   desc_*     outputs  setup   59.9    38.5    -21.4  12.0   169.1   161.6   -7.5   6.8
   desc_*     outputs  hold    121.5   109.8   -11.7  12.0   67.9    54.0    -13.9  14.2
   res_*      inputs   setup   9.9     10.1    +0.2   0.0    148.1   148.4   +0.3   0.0
   res_*      inputs   hold    38.1    37.7    -0.4   0.0    20.0    19.6    -0.4   0.0
   res_*      outputs  setup   45.5    29.7    -15.8  12.0   178.1   170.7   -7.4   6.8
   res_*      outputs  hold    93.4    81.8    -11.6  12.0   42.4    35.7    -6.7   6.8
   load_*     inputs   setup   2.5     2.8     +0.3   0.0    95.9    96.2    +0.3   0.0
   load_*     inputs   hold    36.6    36.3    -0.3   0.0    9.1     8.7     -0.4   0.0
   load_*     outputs  setup   28.6    16.0    -12.6  12.0   118.5   103.8   -14.7  14.2
   load_*     outputs  hold    110.3   98.5    -11.8  12.0   70.3    56.4    -13.9  14.2
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====

Inputs and the outputs' hold agree within 0.4 ps. The outputs' setup reads
worse through the models by the flat path's reconvergence credit and, for
desc_* and res_* at SS, by 9.4 and 3.8 ps more; the models are pessimistic
there, which the SoC can take. APB agrees within its credit; the reset
ports cannot be compared through the models, as for release 1.1. This
read-back ran on the layout of the hand-built grade in the working build
folder, which is the same layout as the clean clone's (same figures in
every stage).

7 What is open
==============

- Lanes beside their overlays (make fast-check-lanes, tb/pending): only
  the slices are held, and 69 to 83% of each lane's registers lie in its
  half band.
- The release run: ``signoff run signoff/drawknife_fast.toml --release``
  has not been made, so release 2.0 is not cut.
- Margins: +2.8 ps of setup on load_valid into the loader, +5.5 ps of
  hold. The ECO's swap of a register that ends a setup miss to its LVT
  twin has had no miss to act on.
- CI has not been timed since the bank field; the grade's route stage now
  takes about 4 minutes where it took 16.
