.. ==========================================================================
.. 006-signoff-pass.rst
.. Dense supply grid, port buffers, and the passing sign-off run
.. ==========================================================================

===============================================
Runs 006 and 007: supply grid, port buffers, pass
===============================================

Run 005 failed ir, drc, electrical, slack and gatesim. The layout changes
that followed, in the flow's own commits, were:

- ir: the wide strap pitch over the AV1 field was dropped, the M8/M9 mesh
  made denser and the HEVC banks given a macro grid, so the 64x28 macros
  reach the mesh through their own straps.
- drc: M2 rails were added beside the M1 rails, which changes how the
  router drops V1 vias onto the rails, and the V1.S.3 corner markers went.
- electrical: a buffer now sits at every switching port, and the scan_en
  tree is repaired for slew.
- slack: the ECO stage aims a few picoseconds past zero, and the port
  budgets take their reference pin again on the new parasitics.

Run 006 was the layout of commit 76768eb. Its sign-off (stopped early) showed
a fault of the new port buffers: for an output port the buffer took the
port's net as its input and moved the port to a new net, so the scan outputs'
inner nets kept the port names. The sign-off netlist then read them as the
ports:

::

   FAIL  structure    5 of 7 items passed
         fail loop: 12 combinational loops ... (load_slew12962, load_slew12963, port_buffer_scan_out_10) ...
         fail drivers: 12 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
   FAIL  rtl          fail loops: only in the final netlist: the loop through scan_out[0] ...
   FAIL  gatesim      fail final/test=workload: ... cycle 4: scan_out c4e in functional mode

The port now keeps its own net, and the driver and any loads move behind
the buffer (commit 3d3dace). The flow was run again from synthesis on that
commit (run 007) and the whole sign-off passed:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS drawknife: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures before and after are listed below.

.. table:: Sign-off figures, runs 005 and 007

   ===========================  ===========  ===========
   Figure                       Run 005      Run 007
   ===========================  ===========  ===========
   setup slack, SS func         -0.2 ps      +14.4 ps
   hold slack, FF func          +5.0 ps      +8.3 ps
   setup slack, SS shift        --           +257.2 ps
   IR drop, worst rail          29.9%        2.48% (17.4 mV)
   DRC markers (judged)         28           0
   slew violations              12           0
   placed cells                 78,368       78,882
   cell area                    12,024 um2   12,044 um2
   wire                         1,007,900 um 1,024,508 um
   power, workload              109.05 mW    109.83 mW
   clock skew (clk)             --           46.4 ps
   clock latency, SS (clk)      --           264.4 ps
   port skew                    --           10.9 ps
   clock slew, TT               --           32.5 ps
   mutants caught               26/30, 18/20 29/30, 19/20
   lines, branches covered      --           100%, 100%
   ===========================  ===========  ===========

The project's own checks on the same layout (``make check-own``) passed: the
scan shift through all 12 chains (1,225 and 1,226 flops), the four-state
reset run on the RTL, the synthesized and the final netlist, the update loop
with 24.6 to 27.4 ps of setup slack in the four lanes and no exception on
it, and the SLVT share of 21.7%.

The flow's own equivalence proof with eqcheck, split into two jobs (the
synthesized netlist against the RTL, then the final netlist against the
synthesized one), proved this layout's netlist equal in 47 s, where one job
from the RTL to the final netlist had run out of its hour. The macro figures
rest on the typical-only fakeram views and the stated macro power, so
power, IR drop and the macro paths are estimates. runs/signoff.csv is
written by ``signoff run --record`` from this run.

The feed points in the sign-off configuration were still those generated
from the first grid when run 007 was made; the IR check accepted them,
since each lay on an M9 strap of the dense mesh. They were then replaced by
the points generated from the final grid (flow/power_sources.toml), which sit
nearer the 50 um bump columns, and power and ir were run again on the same
layout: both passed, with 109.83 mW and a worst drop of 2.42% (17.0 mV)
against 2.48% before.
