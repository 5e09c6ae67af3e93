.. ==========================================================================
.. 020-crossing-bound.rst
.. The read-data crossing bound and the four-state assertion check
.. ==========================================================================

===========================================================
Run 020: the read-data crossing bound and four-state checks
===========================================================

Run 020 mends two faults of the released sources and lays the four
releases out again with the mended constraints, in working build folders
on a machine of 15 cores (commits 2509391 to f2e688a). Its
slacks are the flow's own unless a sign-off check is named. Run 021 is the
release run that follows.

1 The one-match assertion in four states
========================================

rtl/tag_array.sv checked that at most one tag entry matches, with the
unknown-compare guard in its disable condition. The disable reads current
values and the property sampled ones, so in the first cycle after a lane's
FIFO head is written the guard no longer acted while the sampled compare
value, and with it the match vector, was still unknown. 2509391 made the
guard the property's antecedent (!$isunknown of the compare value), which
Yosys's reader, used by release 1.2's enable proof, refuses (both the
implication and $isunknown). f2e688a therefore moves the check into
lane.sv, qualified by the FIFO head's valid bit d_valid, the only cycles
in which the lane uses the hit; it reads sampled values only. The other
assertions of rtl/ and of the release patches disable on rst or prst
alone, which no property reads.

``make test-four-state`` runs the bench's latency and random tests (seed
1) in Poppy, four states, on each release's RTL. With the former
tag_array.sv it failed all eight runs; with the mended forms (2509391
and f2e688a) all eight
passed (bench pass in every run, so only the assertion failed before):

::

   before (59d44b1's tag_array.sv)                 after (2509391 and f2e688a)
   1.0 latency: exit 1, 4 failed assertions        exit 0, 0 failed assertions
   1.0 random:  exit 1, 2 failed assertions        exit 0, 0 failed assertions
   1.1 latency: exit 1, 4 failed assertions        exit 0, 0 failed assertions
   1.1 random:  exit 1, 2 failed assertions        exit 0, 0 failed assertions
   2.0 latency: exit 1, 4 failed assertions        exit 0, 0 failed assertions
   2.0 random:  exit 1, 2 failed assertions        exit 0, 0 failed assertions
   1.2 latency: exit 1, 4 failed assertions        exit 0, 0 failed assertions
   1.2 random:  exit 1, 2 failed assertions        exit 0, 0 failed assertions

The first failures before the mend were at 451.86 ns (release 1.0,
latency, lane 0) and 540.26 ns (release 1.0, random, lane 3). All twelve
bench tests also passed in four states on release 1.0's RTL after the
mend. The check joins the CI bench group. make lp-bench, the locked
bench's 12 tests in four states on release 1.2's RTL, which had failed
latency and random on the same assertion, now passes all 12.

The assertion holds no logic. Synthesis of each release's RTL with the
constraints of 59d44b1, from the former and the mended tag_array.sv, gave
the same netlists (SHA-256, first 16 digits):

::

   release 1.0 (synth)        faedfe9862339d7a   faedfe9862339d7a
   release 1.1 (count/synth)  e03900c012846f22   e03900c012846f22
   release 2.0 (fast/synth)   c8acddb0af6efaf2   c8acddb0af6efaf2
   release 1.2 (lp/synth)     04e3532789418566   04e3532789418566

At f2e688a, with the check in the lane and the 450 ps bound, synthesis
gave release 1.0, 1.1 and 1.2 these netlists again, and the grade the
netlist of 450 ps below (fc4021977fd35d85). make lp-enable-proof proved
all 16 memories at f2e688a, and the sign-off's lock, design, bench,
coverage and mutants checks of drawknife passed there (96.7% and 95.0%
of mutants, the same two survivors).

2 The read-data crossing bound
==============================

core_read_data is loaded a clk period before core_ack is launched, and
u_read_data_sync samples it at the pclk edge that first sees the
acknowledge. The constraints bounded clk to pclk to one clk period, which
leaves the read data no guaranteed lead over its acknowledge. The bound
was tried at four values; the table gives what each did.

.. table:: Clk-to-pclk bounds tried (run 020)

   ========  ============  ==================================  =====================================================
   Bound     Layout        Synthesis                           Layout result (flow's timing)
   ========  ============  ==================================  =====================================================
   340 ps    release 1.0   new netlist, 64,298 cells (was      global route -105.7 ps, after repair -49.9 ps (72
                           64,279), estimate met by 0 ps       ends); route.tcl stopped before detailed routing
   312.5 ps  grade         new netlist, estimate met by 0 ps   routed -16.0 ps after the ECO stage
                           (was missed by 66 ps)
   416 ps    grade         new netlist (the same at 450 and    -3.3 ps after the ECO stage, one input-port path
                           500 ps)                             (load_valid to u_dispatch.desc_ready)
   450 ps    release 1.0   the current netlist                 +9.1 ps setup, +8.8 ps hold
   450 ps    release 1.1   the current count netlist           +7.5 ps, +8.8 ps after the count ECO
   450 ps    grade         the netlist of 416 ps               +5.4 ps, +4.1 ps after the ECO stage
   450 ps    release 1.2   the current netlist                 +23.8 ps, +5.2 ps
   ========  ============  ==================================  =====================================================

Below about 430 ps (release 1.0) and 515 ps (the grade) synthesis mapped
the whole netlist anew, and its estimate of the clock moved (release 1.0
synthesized the
current netlist at 450 and 600 ps and a new one at 370 and 400 ps; the
grade the current one at 530 and 560 ps and a new one at 500 ps). The
placer moves at any bound, so all four layouts are new: release 1.0's
placement differs from the current one at 450 ps with the same netlist.

450 ps was kept for both configurations. It leaves the read data 230 ps of
lead at 680 ps and 175 ps at 625 ps, less the skew between the launching
registers, and gives the same netlists for releases 1.0, 1.1 and 1.2.

2.1 Release 1.0 at 450 ps
-------------------------

The stages at 450 ps are below (ps, setup at SS and hold at FF).

::

   placement      +18.7  +18.4
   clock tree     +22.6   +7.2
   global route   -62.1  -31.1   after repair +6.9 / +4.8
   routed          -6.4   +5.9
   ECO             +9.1   +8.8   81,483 cells, 0 router violations

The sign-off's slack, electrical and clocks checks ran on this layout
(``--only slack,clocks,electrical``, -j 4, beside other runs): slack and
electrical passed, with worst setup +5.9 ps at SS and the read-data paths at +281.3 ps against 450 ps. The clocks check had
not ended when the run's own 1,800 s time-out stopped it, so it has no
verdict here; run 021 judged it.

2.2 The grade and release 1.2 at 450 ps
---------------------------------------

::

   grade          placement -35.4, clock tree -25.5, global route -53.3,
                  after repair -8.6, routed -3.4 then +4.1 after two
                  rounds on extracted wires, ECO +5.4 / +4.1; 76,955 cells
   release 1.2    placement -1.6, clock tree +8.3, global route -20.5,
                  after repair +20.4, routed and ECO +23.8 / +5.2;
                  77,552 cells
