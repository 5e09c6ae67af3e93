.. ==========================================================================
.. 008-views.rst
.. Hand-off views of run 008 and their read-back
.. ==========================================================================

======================================
Run 008: hand-off views and read-back
======================================

Run 008 is the whole flow of commit d7b25d7, from synthesis to the ECO
stage, the GDS and the views. Its routed database, with the synthesis, stage
and GDS folders, was copied into a second build folder, where every stage's
input stamp matched, so ``make views`` at commit 87aae02 built the views
alone. The layout did not change: drawknife.odb (sha256 2cc7f22d...) and
drawknife.def (27254659...) were the same in run 008's ECO stage, in the
copied one before and after the views, and in build/views/.

The abstract as write_abstract_lef gave it had VDD and VSS pins on M9 only
and obstructions on M8, M9 and the implant layers over the whole die, so the
SoC grid had no pin on M8 and no free room on either mesh layer. The
abstract is now rewritten from the final grid, with every M8 and M9 strap as
a supply pin and obstructions on M1 to M7. The func SDC of the hand-off had
been written from the views' constraints, without driving cells, and with a
reference register picked after the first mode had been dropped
(c_width[10], where a timed session picks ev_word[30]); it is now read from
the block's constraints in a scene of its own.

The views of run 008 are listed below.

.. table:: Views of run 008

   =========================  ============  ================================================
   File                       Bytes         Contents
   =========================  ============  ================================================
   drawknife.odb              272,005,050   routed database, a copy of the ECO stage's
   drawknife.def              152,350,696   the same layout as DEF
   build/gds/drawknife.gds    166,867,330   1,689,403 instances of 281 cells
   drawknife.lef              114,493       697 signal pins, VDD and VSS on M8 and M9
   drawknife_ss.lib           1,469,403     one cell, clock tree paths of clk and pclk
   drawknife_ff.lib           1,472,122     the same at FF
   drawknife.v                10,517,371    netlist without fill and taps
   drawknife_ss.spef          167,182,157   83,362 nets
   drawknife_ff.spef          167,182,160   the same extraction
   drawknife_func.sdc         308,395       2,039 commands, with driving cells
   drawknife_shift.sdc        317,440       2,095 commands
   =========================  ============  ================================================

The SS, FF and TT SPEF files come from one set of extraction rules, which
hold one RC corner. Of their 5,746,057 lines, 142 differ between SS and FF
and 117 between SS and TT, each in the last digit of a value.

Timing of the models
====================

Each corner was read back twice, in fresh sessions of flow/port_timing.tcl
(commit 04b37c7). The flat session timed the routed database with that
corner's SPEF and constraints/func.sdc. The model session timed the corner's
Liberty view as the one cell of a top level that has the block's ports,
under the specification's port budgets, drivers and loads, the block's
uncertainty and its 5% cell and net derates. Both sessions count the budgets
from the arrival at the reference register that the flat session picks (SS:
clk 247.0 ps early and 286.5 ps late at g_lane[3].u_lane.ev_word[30], pclk
56.0 and 66.9 ps; FF: clk 150.3 and 174.5 ps at u_core_regs.candidates[20],
pclk 33.2 and 39.1 ps). The worst slack of each port group is compared
below, in ps, with the clock reconvergence credit that the flat path took.

.. table:: Port slack, flat against model, run 008

   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   Group      Ports    Check   SS      SS      Diff.  CRPR   FF      FF      Diff.  CRPR
                               flat    model                 flat    model
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====
   desc_*     inputs   setup   40.7    40.8    +0.1   0.0    182.6   182.7   +0.1   0.0
   desc_*     inputs   hold    38.4    38.3    -0.1   0.0    17.5    17.4    -0.1   0.0
   desc_*     outputs  setup   85.5    74.5    -11.0  10.6   218.2   204.3   -13.9  13.5
   desc_*     outputs  hold    142.3   131.6   -10.7  10.6   69.6    59.5    -10.1  10.0
   res_*      inputs   setup   24.0    24.1    +0.1   0.0    185.0   185.0   0.0    0.0
   res_*      inputs   hold    63.3    63.2    -0.1   0.0    20.2    20.1    -0.1   0.0
   res_*      outputs  setup   149.0   138.1   -10.9  10.6   275.4   265.3   -10.1  10.0
   res_*      outputs  hold    70.6    60.1    -10.5  10.6   34.9    24.9    -10.0  10.0
   load_*     inputs   setup   19.4    19.5    +0.1   0.0    133.4   133.5   +0.1   0.0
   load_*     inputs   hold    54.9    54.7    -0.2   0.0    21.6    21.5    -0.1   0.0
   load_*     outputs  setup   44.9    34.0    -10.9  10.6   155.3   144.9   -10.4  10.0
   load_*     outputs  hold    152.8   142.1   -10.7  10.6   85.2    75.0    -10.2  10.0
   APB        inputs   setup   2056.4  2056.4  0.0    0.0    2275.3  2275.3  0.0    0.0
   APB        inputs   hold    28.9    28.7    -0.2   0.0    8.3     8.2     -0.1   0.0
   APB        outputs  setup   2264.5  2258.5  -6.0   5.7    2384.5  2378.5  -6.0   5.8
   APB        outputs  hold    125.4   119.9   -5.5   5.7    55.2    52.5    -2.7   2.9
   =========  =======  ======  ======  ======  =====  =====  ======  ======  =====  =====

The inputs agree within 0.2 ps at both corners, and the worst ports are the
same. The outputs read 2.7 to 13.9 ps worse through the model, and each
difference is the flat path's reconvergence credit to within 0.4 ps. Flat
timing takes back the derate on the clock path that the launching register
shares with the reference register. The model's clock-to-output arc and the
budget's reference arrival share no path, so the model keeps that
pessimism, which lies on the safe side.

The models' setup and hold arcs carry the block's derates, and their
clock-to-output arcs do not. A first model session without derates read
the outputs 4.7 to 14.4 ps better than flat at SS, and an SS view written
with the derates taken out of its constraints had the same clock-to-output
tables and different check tables. An SoC that times the block without its
own 5% derate on cell delays therefore reads the outputs about 5% of their
path optimistic (23.5 ps on load_ready at SS).

The reset ports were not compared. Their one-period bound ignores clock
latency, while the models' setup arcs for rst_n and presetn hold the inner
clock latency, so the model reads 653.6 ps (presetn) where flat reads
588.8 ps (rst_n) at SS, and 674.2 against 637.0 ps at FF.

Every port that has a path has arcs: 414 inputs have setup and hold arcs,
rst_n and presetn setup arcs, the 105 outputs clock-to-output arcs, and clk
and pclk their clock tree paths (clk 231.7 to 293.7 ps at SS and 142.5 to
180.6 ps at FF, pclk 45.3 to 52.9 and 28.1 to 32.5 ps, at zero input slew).
The 174 ports without arcs are the 25 scan ports, held by case analysis in
func mode, and 149 inputs that the netlist leaves unconnected (120 bits of
desc_data, paddr[1:0] and pwdata[31:5]).

The hand-off func SDC was also timed flat in place of constraints/func.sdc.
At SS all 18 rows were the same. At FF the outputs read up to 5.5 ps worse
and the inputs moved by up to 1.8 ps, because the written SDC names the
reference registers that the SS session picked.

Abstract against GDS
====================

The LEF was read with KLayout's LEF reader and the GDS's top cell with
KLayout, in a Python session of its own, and the two were compared. The
views have no checker of their own, so the script of that session is not
kept in the repository; its listing was:

::

   outline   LEF [(0, 0, 241542, 193860)]   GDS [(0, 0, 241542, 193860)]   (nm)
   signal pins   LEF 697   GDS 697   same name, layer and box 697
     north  M5   110
     south  M5   259
     west   M4   328
   supply VDD M8   LEF 35   GDS 35 drawn straps   same 35
   supply VDD M9   LEF 44   GDS 44 pin shapes   same 44
   supply VSS M8   LEF 34   GDS 34 drawn straps   same 34
   supply VSS M9   LEF 43   GDS 43 pin shapes   same 43
   obstructions in the LEF on M1, M2, M3, M4, M5, M6, M7
   0 differences

The DEF and the GDS have supply pins on M9 only, so the LEF's M8 pins were
compared with the GDS's drawn M8 shapes of the same net. The GDS's top cell
has no M8 or M9 shape of any other net, and the DEF's signal routing uses
neither layer, so the mesh layers need no obstruction. On the abstract as
write_abstract_lef gave it, the same comparison counted 3 differences (no
M8 supply pins, and obstructions on M8, M9 and the implant layers).

Not checked
===========

The TT model was not timed. Shift mode was not timed through the views,
since the models are func views, in which the scan ports have no arcs. The
netlist was read for its ports only, neither simulated nor compared with the
DEF. The GDS was compared at its top cell only: cell contents, DRC and LVS
are the sign-off's. The abstract carries no antenna values, and the kit has
no antenna rules.
