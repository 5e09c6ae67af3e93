.. ==========================================================================
.. 010-flow-against-signoff.rst
.. Flow timing against sign-off on release 1.0's layout
.. ==========================================================================

==============================================
Run 010: flow timing against sign-off
==============================================

Release 1.0's ECO stage aimed at +10 ps of setup slack and read +10.81 ps
at SS, while the sign-off read +3.21 ps on the same layout, at the path
from AV1 bank 6's memory into lane 0's source register (x_source[136]). Run
010 measures that difference endpoint by endpoint on release 1.0's routed
database (drawknife.odb sha256 2cc7f22d..., drawknife.def 27254659...,
the ECO stage of runs 008 and 009), finds its cause and derives the setup
and hold targets that an ECO stage on this layout must reach in its own
timing. Every slack is in func mode, setup at SS and hold at FF, in ps.

1 Runs
======

The sign-off run was ``signoff run signoff/drawknife.toml --only
slack,parasitics,corners -j 8`` at commit 897e391 (12 minutes), which
reads back +3.21 ps of setup and +8.364 ps of hold, as run 009 did. The
other runs are sessions of runs/flow_slacks.tcl, which times the database
exactly as the ECO stage does before its first repair (both corners and
both modes in one session, flow/modes.tcl, flow/rc.tcl), with a given SPEF.
runs/extract_vias.tcl wrote the SPEF of runs E1 and E2. The runs are listed
below.

.. table:: Runs of record 010

   ===  ==========================================  ===============================================
   Run  Timing                                      Parasitics
   ===  ==========================================  ===============================================
   S    sign-off, one corner a session              sign-off's extraction, with via resistance
   A    flow's ECO-stage session                    the ECO stage's SPEF (layout tool's extractor)
   E1   flow's ECO-stage session                    layout tool's extractor, via resistance set
   E2   flow's ECO-stage session                    openroad's extractor, no via resistance
   B    flow's ECO-stage session                    the sign-off's SPEF of run S
   ===  ==========================================  ===============================================

Both sides read the same constraints (constraints/func.sdc, with its 5% and
10% derates), the same libraries and reconvergence credit, and the same
extraction rules. The endpoint figures below, and every table of the
generated endpoint tables of run 010, come from runs/flow_against_signoff.py
on the sign-off's per-endpoint slack list and the five runs' endpoint lists:

::

   python3 runs/flow_against_signoff.py build/signoff/r41/timing build/signoff/r41_runs \
       runs/flow-against-signoff-010.rst

2 Worst slack of each run
=========================

The worst slack of each run is given below.

.. table:: Worst slack by run (ps)

   ===  ========  =======
   Run  Setup SS  Hold FF
   ===  ========  =======
   S    +3.21     +8.36
   A    +10.81    +8.33
   E1   +10.81    +8.33
   E2   +8.16     +8.57
   B    +3.20     +8.23
   ===  ========  =======

With the sign-off's SPEF the flow's own session reads what the sign-off
reads (B against S), so the difference lies in the extraction alone.

3 Cause
=======

The two extractions differ in two ways. The kit's technology LEF gives the
cut layers no resistance, and the sign-off sets one in its database before
it extracts (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8 and V9). The layout tool's extractor ignores a resistance set
in the database: run E1, with those values set, gave exactly run A's slack
at every endpoint. The extractors also cut and load the wires differently.
Their total wire capacitance was counted from the SPEF files' net totals
(sum of each ``*D_NET`` line), as follows.

.. table:: Total wire capacitance of the SPEF files

   ============================  ======  ============
   Extraction                    Nets    Total (pF)
   ============================  ======  ============
   ECO stage (run A)             83,362  217.820
   openroad, no vias (run E2)    83,213  200.203
   sign-off (runs S and B)       83,213  200.203
   ============================  ======  ============

The layout tool's extraction thus carries 8.8% more capacitance, which
makes the flow pessimistic on short nets, and no via resistance, which
makes it optimistic on long ones. Which of the two wins varies by path, so
the flow is neither uniformly optimistic nor pessimistic.

At the worst endpoint the flow reads +17.57 ps against the sign-off's
+3.21 ps. Of the 14.36 ps, 9.40 ps come from the extractor (A against E2),
4.97 ps from the via resistance (E2 against B) and -0.01 ps from the
timing session (B against S). The path, split into its parts as the flow's
session reads it with each SPEF, is given below.

.. table:: Path from g_av1_bank[6].u_bank.u_macro to g_lane[0].u_lane.x_source[136] (ps)

   ====================  ======  ======  ======
   Part                  A       B       A-B
   ====================  ======  ======  ======
   launch clock          275.59  273.95  +1.64
   clock to output       239.80  239.80  +0.00
   data path cells       316.15  306.54  +9.61
   data path nets        57.45   78.58   -21.13
   capture clock         255.13  251.06  +4.07
   reconvergence credit  10.65   10.66   -0.01
   setup time            -19.25  -19.66  +0.41
   slack                 17.57   3.20    +14.37
   ====================  ======  ======  ======

The nets of the data path read 21.1 ps slower with the sign-off's
extraction, mostly in the resistance of the vias, while its cells read
9.6 ps faster, since they drive less capacitance. The capture clock reads
4.1 ps later with the flow's SPEF and the launch clock 1.6 ps later.

4 Worst endpoints
=================

The worst 50 setup and 30 hold endpoints at sign-off are tabulated in the
generated endpoint tables of run 010, each with its difference split into
extractor, vias and session. Their spread is summarized below.

.. table:: Flow minus sign-off over the worst endpoints (ps)

   =====  =========  ==========================  ======  =====  ======
   Check  Endpoints  Difference                  Min.    Mean   Max.
   =====  =========  ==========================  ======  =====  ======
   setup  50         flow (A-S)                  -10.23  +1.99  +14.36
   setup  50         extractor (A-E2)            -45.35  -5.13  +9.40
   setup  50         via resistance (E2-B)       +1.56   +7.77  +38.01
   setup  50         session (B-S)               -7.51   -0.66  +0.29
   hold   30         flow (A-S)                  -0.35   +0.30  +1.22
   hold   30         extractor (A-E2)            -1.25   -0.11  +0.59
   hold   30         via resistance (E2-B)       -0.06   +0.44  +2.18
   hold   30         session (B-S)               -0.14   -0.03  +0.03
   =====  =========  ==========================  ======  =====  ======

Via resistance always makes setup worse, by up to 38 ps on a path with many
cuts. The worst setup endpoints are the AV1 bank 6 memory's read paths into
lane 0's source register. The worst hold endpoints are the APB write data
registers from their ports and the scan links in the merge unit, where the
difference stays within 2.2 ps.

5 Targets
=========

The ECO stage must leave every endpoint with at least the sign-off slack
of release 1.0 (setup +3.2 ps, hold +8.4 ps), judged in its own timing. Its
target is therefore that margin plus the most that its timing reads any
endpoint better than sign-off does. The largest over-read is given below by
bound of the flow's own slack.

.. table:: Largest over-read of the flow, by its own slack (ps)

   =====  ==========  =========  ===========  ==============================================
   Check  Flow slack  Endpoints  A-S max.     At
   =====  ==========  =========  ===========  ==============================================
   setup  under 20    23         +14.36       g_lane[0].u_lane.x_source[136]/D
   setup  all         33,590     +14.36       g_lane[0].u_lane.x_source[136]/D
   hold   under 10    8          +0.50        u_merge.entry[251]/SI
   hold   under 15    281        +2.17        g_lane[0].u_lane.g_write_back[3].entry_word[225]/SI
   hold   under 20    3,012      +3.68        g_lane[1].u_lane.u_overlay.u_macro/wd_in[150]
   hold   all         33,541     +11.36       g_av1_bank[6].u_bank.u_macro/wd_in[193]
   =====  ==========  =========  ===========  ==============================================

For setup the largest over-read is 14.36 ps, on the worst path itself and
nowhere larger, so the setup target is 3.2 + 14.4 = 17.6 ps, rounded up to
+18 ps. For hold the over-read grows with the slack, reaching 11.36 ps only
on endpoints with tens of ps to spare. An endpoint with 20 ps or more of
flow hold slack reads at least 20 - 11.4 = 8.6 ps at sign-off, above the
margin. Below 20 ps the over-read is at most 3.68 ps, so the hold target is
8.4 + 3.7 = 12.1 ps, rounded up to +12.5 ps. The targets are summarized
below, with those that would hold if the ECO stage timed with the sign-off's
extraction (run B: at most 0.38 ps optimistic on setup over every endpoint,
and 0.83 ps on hold under 20 ps).

.. table:: ECO-stage targets in the flow's own timing (ps)

   =====  ===========  ===============  =========  ============  =======
   Check  Extraction   Sign-off margin  Over-read  Sum           Target
   =====  ===========  ===============  =========  ============  =======
   setup  flow's own   +3.2             14.36      +17.56        +18.0
   hold   flow's own   +8.4             3.68       +12.08        +12.5
   setup  sign-off's   +3.2             0.38       +3.58         +3.6
   hold   sign-off's   +8.4             0.83       +9.23         +9.3
   =====  ===========  ===============  =========  ============  =======

The targets hold for paths like release 1.0's. A path that the ECO adds is
timed by the same extractors, but its share of vias and capacitance is its
own, so the sign-off figures of the ECO layout remain the judge.

6 Not traced
============

With the sign-off's SPEF the flow's session reads some register paths of
the update loop worse than the sign-off does, by up to 11.44 ps at
g_lane[0].u_lane.ur_word[192] among the endpoints under 20 ps, through
slower cell delays. The cause was not traced; the difference lies on the
safe side. Output and input ports read up to 32.3 ps worse in run B than
in run S (res_data[40]). Each session picks its own reference register for
the port budgets, which is the likely cause, but this was not traced
either. Shift mode, the TT corner, and setup at FF and hold at SS were not
compared.
