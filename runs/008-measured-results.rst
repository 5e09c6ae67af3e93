.. ==========================================================================
.. 008-measured-results.rst
.. Update loop slack and burst rate measured on run 008
.. ==========================================================================

==================================================
Run 008: update loop and burst rate, as measured
==================================================

Run 008 is the whole flow of commit d7b25d7, from synthesis to the ECO
stage, the GDS and the views, and its whole sign-off passed. Two results
were measured on that commit.
In the routed layout of run 008 the AV1 update loop closes with positive
setup slack at SS, and no exception reaches it. In the testbench a burst of
one context runs at one symbol per cycle on every lane.

1 Update loop
=============

The loop check (``make check-loop``) was run on the ECO-stage database of
run 008, copied unchanged with the synthesis and placement results into a
build folder of its own (``make -n check-loop`` showed that nothing would
be rebuilt). It extracts the parasitics of the routed wires, propagates the
clock trees and times every path from a lane's update registers back to
their own inputs at SS, first without and then with the exceptions of the
functional constraints. It
also traces the loop's cone and checks that no path exception, case
analysis or disabled arc of those constraints reaches it. The listing
below covers the constraints of both modes. The shift constraints hold no
path exception. Their case analysis puts scan_en at 1, which is the shift
mode itself, in which the loop is not a functional path.

::

   Exceptions and case analysis in the constraints
     func.sdc:18            set_case_analysis 0 [get_ports scan_en]
     func.sdc:21            set_case_analysis 0 [get_ports scan_in*]
     func.sdc:94            set_max_delay 680 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
     func.sdc:95            set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
     func.sdc:97            set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
     func.sdc:99            set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
     func.sdc:107           set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n presetn}]
     func.sdc:109           set_false_path -hold -from [get_ports {rst_n presetn}]
     shift.sdc:20           set_case_analysis 1 [get_ports scan_en]
     shift.sdc:21           set_case_analysis 1 [get_ports {rst_n presetn}]

     func.sdc                 6 path exceptions,   2 case analysis and disable commands, matched against the loop
     shift.sdc                0 path exceptions,   2 case analysis and disable commands

   Loop cone: 44580 pins in 12243 cells
   check-loop: no exception, case analysis or disabled arc reaches the update loop

   lane  endpoints    slack  required   edge  latency  uncertainty  cells  worst path
   0           242     26.0     935.7  680.0    252.8         20.0     13  g_lane[0].u_lane.ur_word[22]$_DFF_P_/QN -> g_lane[0].u_lane.ur_word[26]$_DFF_P_/D
   1           242     28.9     910.5  680.0    246.7         20.0     15  g_lane[1].u_lane.ur_rate[4]$_DFF_P_/QN -> g_lane[1].u_lane.ur_word[161]$_DFF_P_/D
   2           242     26.6     917.1  680.0    248.3         20.0     15  g_lane[2].u_lane.ur_word[183]$_DFF_P_/QN -> g_lane[2].u_lane.ur_word[194]$_DFF_P_/D
   3           242     22.9     907.8  680.0    245.3         20.0     14  g_lane[3].u_lane.ur_word[124]$_DFF_P_/QN -> g_lane[3].u_lane.ur_word[134]$_DFF_P_/D

   check-loop: every lane's update loop is a single-cycle setup path with positive slack, timed alike with and without the exceptions

The worst loop path of each lane is listed below. Slack is in ps at SS in
functional mode. Cells are the cells on the path between the launching and
the capturing register, buffers and inverters included.

.. table:: Worst update-loop path by lane, run 008

   ====  ==============================  ==============================  ======  =====
   Lane  Start register                  End register                    Slack   Cells
   ====  ==============================  ==============================  ======  =====
   0     g_lane[0].u_lane.ur_word[22]    g_lane[0].u_lane.ur_word[26]    +26.0   13
   1     g_lane[1].u_lane.ur_rate[4]     g_lane[1].u_lane.ur_word[161]   +28.9   15
   2     g_lane[2].u_lane.ur_word[183]   g_lane[2].u_lane.ur_word[194]   +26.6   15
   3     g_lane[3].u_lane.ur_word[124]   g_lane[3].u_lane.ur_word[134]   +22.9   14
   ====  ==============================  ==============================  ======  =====

Each lane has 242 loop endpoints, all plain single-cycle setup checks
against clk, with the same slack with and without the exceptions. The
layout's own timing report at the end of the ECO stage names the same
lane 3 path with the same +22.9 ps. The worst setup slack of the whole
layout at that stage, +10.8 ps, lies on a bank read, not on the loop. Run
007 had given the loop 24.6 to 27.4 ps over the four lanes.

2 Burst rate
============

The bench's runs were made with ``signoff run signoff/drawknife.toml
--only bench -j 4``, in Verilator on the RTL of commit d7b25d7 with the
testbench of commit 1e34b2a. That commit adds only a line per measured
candidate to the testbench's output, giving its lane, its symbols and the
cycles of its window. The burst case sends each lane an AV1 candidate of
64 symbols in one context, then an HEVC candidate of 64 bins in one
context. A candidate's window runs from its first beat plus the 3 cycles of
dispatch to its result less the 6 cycles of the pipeline. The log of the
burst run reads:

::

   RATE lane 0 candidate 0: 64 symbols in 64 cycles, window 640 to 703
   RATE lane 1 candidate 2: 64 symbols in 64 cycles, window 642 to 705
   RATE lane 2 candidate 4: 64 symbols in 64 cycles, window 644 to 707
   RATE lane 3 candidate 6: 64 symbols in 64 cycles, window 646 to 709
   RATE lane 0 candidate 1: 64 symbols in 64 cycles, window 712 to 775
   RATE lane 1 candidate 3: 64 symbols in 64 cycles, window 714 to 777
   RATE lane 2 candidate 5: 64 symbols in 64 cycles, window 716 to 779
   RATE lane 3 candidate 7: 64 symbols in 64 cycles, window 718 to 781
   INFO: burst_rate measured over 8 candidates
   FIGURE burst_rate 1.0000
   INFO: 512 descriptors, 8 results, 807 cycles
   BENCH PASS

The burst of each lane is listed below with its cycle counts.

.. table:: Same-context bursts by lane

   ====  ========================  ========================  ================
   Lane  AV1, symbols in cycles    HEVC, bins in cycles      Rate (lowest)
   ====  ========================  ========================  ================
   0     64 in 64 (640 to 703)     64 in 64 (712 to 775)     1.0000
   1     64 in 64 (642 to 705)     64 in 64 (714 to 777)     1.0000
   2     64 in 64 (644 to 707)     64 in 64 (716 to 779)     1.0000
   3     64 in 64 (646 to 709)     64 in 64 (718 to 781)     1.0000
   ====  ========================  ========================  ================

All 12 bench runs passed (16 of 16 items), with throughput 3.9838,
result latency 9 and rotation rate 1.

The sign-off of run 008 also ran the burst test on the final netlist in its
gatesim check, with cells taken from Liberty without delay, from three
random starts and from all ones. Each of the four runs printed
``FIGURE burst_rate 1.0000`` and passed. Those runs used the testbench of
commit d7b25d7, which does not print the cycles of each candidate.

3 Not run
=========

- The loop check times the functional mode at SS only. Hold on the loop
  and the loop at other corners were not timed by it.
- The shift constraints were listed, not matched against the loop cone,
  because they hold no path exception.
- The burst cycles by lane come from the RTL. On the final netlist only
  the lowest rate was read, and no run had cell or wire delays.
- The loop check was seen to fail on a copy of the functional constraints
  with a two-cycle multicycle path on lane 1's update registers, on the
  clock-tree database of this flow, not on the routed one.
