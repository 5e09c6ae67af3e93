.. ==========================================================================
.. 009-release.rst
.. Release sign-off of commit 5638d9c from a clean checkout
.. ==========================================================================

=============================================
Run 009: release sign-off of commit 5638d9c
=============================================

Run 009 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 5638d9c (release 1.0), with build/ a new empty folder. Against run
008 the commit adds the hand-off views with supply pins and both modes'
SDC, the integration notes, the loop check's depth column and per-mode
listing, one print line per measured candidate in the testbench, and six
planted faults in the sign-off configuration. The RTL, constraints and
layout scripts are those of run 008.

The flow rebuilt the same layout: the ECO stage's DEF and database have the
same SHA-256 as run 008's (27254659... and 2cc7f22d...), and the stage
reports read SS setup +10.8 ps, FF hold +8.3 ps, 79,739 cells and no router
violation, as before. The five worst paths of each mode and corner, taken
from this run's timing reports by runs/worst_paths.py, are the same as run
008's (runs/worst-paths-008.rst), so the lockup hop's figures of run 008
stand for this layout.

::

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS drawknife: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run was made with the release bars (report.json: release true), under
which nothing may stand open, and no pending row exists. The record check
compared the run's figures with runs/signoff.csv, written by run 008, and
all 22 lay within its bounds. The faults check planted each of the six
faults of specification 11.2 in a copy of the project and its build, and
each was caught (300 s):

::

   lockup_open        the command exited with 2 and printed 'chain 0: cycle'
   valid_reset        the command exited with 2 and printed 'samples of control outputs unknown'
   loop_multicycle    the command exited with 2 and printed 'a path exception matches a loop path'
   ev_parity          caught by bench:run/test=reuse: Assertion failed in ... overlay_write_rule
   ev_forward         caught by bench:run/test=reuse: Assertion failed in ... u_lane (lane.sv:818)
   load_in_candidate  caught by bench:run/test=loads: load_ready high while a candidate is open

The project's own checks (``make check-own``) passed on the same layout:
the scan shift through all 12 chains, the four-state reset run on the RTL,
the synthesized and the final netlist, the update loop with +22.9 to +28.9
ps in the four lanes and no exception reaching it, and an SLVT share of
20.1%. The whole run took 102 minutes, of which the exceptions audit took
78.

1 Figures
=========

The main figures of runs 008 and 009 are compared below.

.. table:: Sign-off figures, runs 008 and 009

   ==============================  ============  ============
   Figure                          Run 008       Run 009
   ==============================  ============  ============
   setup slack, SS func            +3.2 ps       +3.2 ps
   setup slack, SS shift           +4717.6 ps    +4717.6 ps
   hold slack, FF func and shift   +8.4 ps       +8.4 ps
   throughput, workload            3.9838        3.9838
   throughput, own split           3.9859        3.9859
   placed cells                    79,739        79,739
   cell area                       12,110 um2    12,110 um2
   power, workload                 113.72 mW     113.72 mW
   IR drop, worst rail             2.43%         2.43% (17.0 mV)
   clock slew, TT                  31.0 ps       31.0 ps
   port skew                       10.2 ps       10.2 ps
   mutants caught                  96.7%, 95.0%  96.7%, 95.0%
   planted faults caught           not run       6 of 6
   ==============================  ============  ============

2 Not checked
=============

The setup margin at SS is +3.2 ps, on the AV1 bank read from bank 6 into
lane 0's x_source (runs/008-head-signoff.rst, section 2). Power, IR drop
and the paths through the macros rest on the typical-only fakeram views and
are estimates. The DRC deck judged sample windows and the LVS traced metal
to the cells' pins without extracting devices (integration notes, section
10). The views of this run were not read back again. The LEF, both Liberty
models, the netlist and both SDC files have the same SHA-256 as the views
whose read-back runs/008-views.rst records, which were built with the same
view scripts from the same layout. The hop figures in shift were not read
again with a session of their own, because the layout and the worst paths
are the same as run 008's.
