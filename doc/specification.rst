.. ==========================================================================
.. specification.rst
.. Architecture, pipeline, memories, clocking and floorplan of drawknife
.. ==========================================================================

==========================
drawknife: specification
==========================

1 Design
========

drawknife is the rate estimator that sits beside the mode-decision block of
each encoder core of the multi-format encoder SoC. Mode decision sends each
candidate as HEVC bins or AV1 symbols, and the block returns the
candidate's rate. Each bin or symbol is costed from its context's current
state, and the state then adapts as the standard prescribes, so later
symbols of the same context in the same candidate see the adapted state.

The block has LANES lanes, set to 4. Each lane costs one candidate at a time
and retires one bin or symbol per cycle of the 680 ps core clock, so the
block sustains four per cycle without bank conflicts. Base state lives in
twelve banks shared by all lanes, reloaded by the entropy coder after every
superblock commit. Each lane keeps the states its candidate has adapted in
its own overlay memory and flop window. The ports, formats, registers and
ordering rules are given in the interface specification; this document
describes how the block meets them.

The design is one flat level, drawknife, implemented on ASAP7 with 16
macros, closed at the SS corner (0.63 V, 100 C) at 680 ps.

2 Units
=======

The RTL has the units below, one module per file. Cell estimates are
synthesized cells at LANES = 4; the measured counts are in the run
records.

.. table:: Units

   ====================  ====================  ==========================================================  ========
   Unit                  Module                Function                                                    Estimate
   ====================  ====================  ==========================================================  ========
   lane (x LANES)        lane                  descriptor FIFO, tag array, issue, window, AV1 update,      13,500
                                               costing, accumulator
   bank arbiters         bank_arbiter          round-robin grant per bank, address and enable                 800
   end-token arbiter     token_arbiter         one end token, round-robin                                     100
   bank crossbar         bank_crossbar         bank read data to lanes by registered grants                 6,000
   descriptor dispatch   desc_dispatch         dispatch register, slot steering, desc_ready                   500
   state loader          state_loader          load handshake, beat counter, bank write staging               800
   result merge          result_merge          output buffer and res_data register                            700
   APB registers         apb_regs, core_regs   register file, counters, handshake, core-reset flag          1,500
   wrappers              sram_64x256,          macros, clock gates, synchronizers                             200
                         sram_64x28,
                         clock_gate,
                         sync_2ff, reset_sync
   ====================  ====================  ==========================================================  ========

3 Lane pipeline
===============

3.1 Stages
----------

A lane has the stages below. A descriptor issues when it leaves stage I.
Nothing after I ever waits, because every last descriptor holds an output
buffer entry from the moment it issues.

.. table:: Lane stages

   =====  ====================================================================================
   Stage  Work
   =====  ====================================================================================
   D      FIFO head: decode, compare with the 64 tags, end-token request for a last descriptor
   I      tag allocation, base-bank request and grant, overlay read decision and address,
          end token, issue
   R      macro read, crossbar, window search for the source as it will stand in X,
          source data registered
   X      source select (update register or the registered source), AV1 CDF update,
          HEVC state read by tag index and transition, AV1 interval or HEVC cost index
   C      interval normalization and log lookup, HEVC cost lookup, bypass cost 1.0
   A      32-bit saturating accumulate; a last descriptor's rate goes to the result merge
   =====  ====================================================================================

The tag compare is done in D, a cycle before issue, so the base-bank request
in I starts from a register. D compares the FIFO head against the tag array
as it will stand after the descriptor in I has allocated, so a context first
touched in I is a hit for the descriptor behind it.

3.2 Tag array
-------------

The tag array holds 64 entries in flops. Each entry has a valid bit, the
standard (HEVC or AV1), the 10-bit context and, for HEVC, the adapted 7-bit
state. Entries are allocated in order from 0 as new contexts issue. The
index of a context's entry is also its word in the lane's overlay. When a
candidate's last descriptor issues, every valid bit is cleared, so the next
candidate, which can issue in the following cycle, starts with an empty
array. The valid bits are clocked by the lane's ungated clock, so reset and
this clear always reach them.

A descriptor whose context misses with all 64 entries in use is costed
from its base state, does not adapt, and sets the candidate's overflow
flag.

3.3 AV1 window and overlay
--------------------------

The newest AV1 states of the candidate are held in a window of flops, kept
in order of last use:

- the update register (UR), written by every AV1 update in X;
- W write-back entries (WB0 to WB3, W = 4);
- the eviction register (EV), whose state waits for its overlay write.

An AV1 update in X puts its context in UR. The context that UR held moves
to WB0 unless it is the same one, and the entries between shift by one
place. If the context came from WB or EV, its old place is freed; if it was
new to the window and WB is full, WB3 moves to EV. EV is written into the
overlay at the entry's tag index.

Each entry holds the context's tag index (6 bits), the candidate parity bit
and the 235-bit CDF word. A window entry or a descriptor matches only if
both the index and the parity agree. Every descriptor carries its
candidate's parity, which flips after each last descriptor, so the states of
a finished candidate can never be forwarded into the next one. Entries of
a finished candidate are dropped from EV, never written.

Source of an AV1 descriptor. In R, the window is searched as it will stand
when the descriptor reaches X. The descriptor one ahead, now in X, will be
in UR by then and is handled in X itself by a 2:1 choice. Every other entry
keeps its value until then, so R selects, in order: UR, the matching WB
entry, EV, the base-bank data (first touch) or the overlay read data, and
registers it. X takes UR if the descriptor in front of it had the same
context, else the registered source. The update register therefore feeds
back into the update through one 2:1 multiplexer, and a symbol of the same
context can issue in the next cycle. No multicycle or false path covers
this loop.

Overlay reads. In I, an AV1 hit reads the overlay unless its context is in
UR, WB or EV, or belongs to the descriptor now in R or X. The read data
arrives in R.

Overlay writes and conflicts. The overlay has one port. Its use in each
cycle is decided in I:

1. EV must be written in this cycle when EV holds a live entry, the
   descriptor in X will move WB3 into EV, and that descriptor's context is
   not the one in EV.
2. Otherwise EV is written when the port is free of a read, unless EV's
   context belongs to the descriptor in I.
3. A descriptor in I that needs a read, or whose context is in EV, waits
   while EV is being written under rule 1. This is an overlay conflict.

No read of a word is made before its pending write, because a context in EV
is forwarded and is never read. A burst of one context, rotations within
the window and first touches run at one per cycle. A rotation through up to
W + 3 contexts (7 at W = 4) also runs at one per cycle: the oldest context
is still in WB3 when it reaches I and in EV when it reaches R, while EV is
written in every cycle under rule 1. A rotation through more contexts needs
a read and a write for every symbol and runs at 0.5 per cycle.

The window size W = 4 is set from the reuse distances of the model's
syntax-shaped AV1 candidates (section 9).

3.4 HEVC states
---------------

An HEVC bin reads its state in X by the tag index found in D: the state of
the entry if the context was a hit, else the base-bank field. The new state
is written into the entry at the end of X, so a bin of the same context can
issue in the next cycle. HEVC states never use the overlay.

3.5 Candidate end and end token
-------------------------------

A lane issues a last descriptor only while it holds the end token. D
requests the token when its head is a last descriptor. The token arbiter
grants it, round-robin, to one lane at a time, and only while the output
buffer has an entry that no issued last descriptor has reserved. The grant
is registered and the lane keeps the token until its last descriptor
issues; a new grant can be made in that same cycle. Since a holder always
gets its bank within LANES cycles (the bank pointers move on every grant),
the token cannot be lost to a bank, and two lanes can never hold each
other off.

At most one last descriptor issues per cycle, so results reach the merge
one at a time, each in the cycle 5 after its issue, and leave the block in
cycle 6.

4 Banks and crossbar
====================

Each of the twelve base banks has a round-robin arbiter among the lanes
whose I-stage descriptor is a first touch in that bank. The pointer moves
past the granted lane on every grant. The grant selects the word address
of the macro in the same cycle, and the lane registers which bank it was
granted. In R the crossbar passes the granted bank's read data to the lane.
The HEVC field is selected in X.

5 Descriptor dispatch and state load
====================================

The dispatch register takes a beat when desc_ready is high. In the next
cycle, every lane whose FIFO has room writes its non-empty slots at once. A
lane's slots wait in the register while its FIFO is full. desc_ready for
the next cycle is high when the register will be empty after this cycle's
writes, or will be written whole in the next cycle, and no load holds the
port.

The state loader runs the handshake of the interface specification with
registered load_valid, registered desc_ready and registered load_ready. The
load beat is registered at the south edge, then written into the AV1 bank
or the four HEVC banks in the next cycle.

6 Memories
==========

Every macro is a single-port ASAP7 fakeram behind a wrapper. The project
writes its own simulation models of the macros.

.. table:: Macros

   ==================  ================  =====  ===================================================
   Instances           Macro             Count  Contents
   ==================  ================  =====  ===================================================
   AV1 base banks      fakeram7_64x256   8      one context's CDF word
   HEVC base banks     fakeram7_64x28    4      four 7-bit states
   lane overlays       fakeram7_64x256   4      adapted CDF words of the lane's candidate
   ==================  ================  =====  ===================================================

7 Clocks, resets and modes
==========================

The clocks are clk (680 ps) and pclk (5 ns), asynchronous to each other.
Register access crosses between them by a four-phase request and
acknowledge handshake with two-flop synchronizers; the address, write data
and read data are held stable while they cross. The core-reset flag crosses
from clk to pclk through its own synchronizer. The address and write data
are loaded a pclk period before the request is launched, and the
constraints bound each path from pclk to clk to one clk period. The read
data is loaded only one clk period before the acknowledge is launched and
must be stable at the pclk edge that first sees the acknowledge, so each
path from clk to pclk is bounded to 450 ps, 230 ps under that lead (175 ps
for the grade at 625 ps).

Each reset input passes its own two-flop synchronizer and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. Only
control registers are reset; data registers are qualified by reset valid
bits.

The modes are func and shift. In shift the tester drives clk and pclk
from one 100 MHz source, both rising on the same edge and in phase, holds
scan_en high, which opens every clock gate but release 1.2's 16 memory
gates (section 14.2), and holds rst_n and presetn
high. The two clocks are then one synchronous pair, and every path between
them is timed with the real latencies of both trees. The one chain that
passes from pclk flops to clk flops does so through a lockup latch that is
open while pclk is low, so the hop into the clk flop has half a period for
setup and half a period of hold margin. Clock gates sit on each lane's pipeline
registers, on the tag array entries, on each window entry and on the wide
load and descriptor registers.

8 Floorplan
===========

8.1 Outline
-----------

The outline is derived from the synthesized netlist with its scan flops and
port buffers at 66% utilization, counting standard cells and macros over the
core, and an aspect ratio of 1.25, wider than tall. The cells take
10,652 um2 and the macros 19,024 um2 (twelve 33.25 x 46.80 um and four
14.63 x 6.00 um), so the core is 44,963 um2: 237.222 x 189.540 um (aspect
ratio 1.2516 after the width is rounded to the site grid), inset 2.16 um in
a die of 241.542 x 193.860 um. The inset and the macro rows lie on a 2.16 um
grid, where the 0.27 um rows and the 0.048 um M4 tracks meet, so macro pins
land on track.

This outline is frozen with the RTL (section 10). After the clock trees,
repair and fill, cells and taps cover 69.4% of the core with the macros.

8.2 Bands
---------

The floorplan follows the data flow in three horizontal bands. The macros
sit as below, with 2 um halos, in N, FN, S or FS orientation only, so that
their M4 pins, all on one vertical edge, face a channel or the lane logic.

.. table:: Macro placement

   ===============  ==================================  ===============================================
   Macros           Place                               Orientation
   ===============  ==================================  ===============================================
   lane overlays    the four corners of the core        FN at the west, N at the east (pins inward)
   AV1 banks        two pairs of columns, two macros    each pair faces a 25 um channel that holds its
                    high, in the middle band            crossbar slice
   HEVC banks       a stack at the east of the middle   N, pins facing the bank field
                    band
   ===============  ==================================  ===============================================

The bank field with its channels is 4 x 33.25 + 2 x 25 + 4 = 187 um wide.
The stack of an overlay over a bank column needs 46.8 + 2 + 93.6 + 2 + 46.8
= 191.2 um and the core is 189.54 um high, so the gaps between the bands
shrink to 0.72 and 1.44 um where the columns meet the overlays; the macros
stay legal and apart. The middle band's free width is split 30/40/30
between the west logic (dispatch and result merge beside the west pins),
the arbiters at the centre and the state loader at the east.

8.3 Pins and routing layers
---------------------------

Descriptor and result pins lie on the west edge (M4), state-load pins on
the south edge (M5), and APB, clocks, resets and scan on the north edge
(M5). Signals route on M2 to M7; M8 and M9 carry only power.

.. figure:: figures/routed.png
   :width: 483

   The routed layout with its M6 and M7 signal wiring over the cells and
   macros (drawn by ``make routed_figure``).

8.4 Power grid
--------------

The block draws about 110 mW on the sustained workload, 2.3 W/mm2 over its
core, and each rail is fed only at M9 points 50 um apart, so every layer
from the rails to the mesh takes a share of the 3% drop. The grid has
rails on M1 and M2, straps of 0.12 um on M5 and 0.288 um on M6 at a 2.7 um
pitch, 0.544 um on M7 at 5.4 um, and a mesh of 1.5 um straps on M8 and M9
at 5.4 um. Macro grids join every macro's M4 power pins to M5. Via arrays
between M6 and M7 and between M8 and M9 use cut pitches of 0.078 and
0.114 um to keep the via spacing rules. The M2 rails keep the router's V1
vias clear of the deck's corner-to-corner rule. Taps are placed every
25 um.

The first grid, of run 004, was sparse everywhere. Its M5 and M6 straps
stood 10.8 um apart, M7 21.6 um and the mesh 32.4 um, and over the AV1
field M5 and M7 were also masked to a wider pitch, but for the straps
nearest the centre line of each macro column and channel. That run's
sign-off read 28.8% (VDD) and 29.9% (VSS) of static drop at HEVC bank 1,
outside the masked field, and about 6.4% at the median M1 pin over the
rest of the core. Run 004 put the drop down to the HEVC banks' supply pins
reaching the grid through too little metal, and the fix (commit 7c20d95)
to M1 rails that ran 10.8 um between M5 straps and a mesh 32 um apart.
That commit made the whole grid dense and removed the masks over the AV1
field in the same change, so the wider pitch was never judged against the
dense grid. M6 was never masked or thinned. It runs over the macros at the
pitch of the cell areas, 10.8 um in run 004 and 2.7 um since. Release
1.0's crossbar routes without overflow or violations on the dense grid,
and the grade thins M6 over its large macros (section 13.4).

8.5 Clock trees
---------------

clk and pclk each have a buffered tree built after placement. The macros'
clock pins hang on the register tree of clk, not on a tree of their own, so
a macro is clocked with the registers beside it. The clock wires are
estimated on M5. Skew and insertion delay of each clock at each corner are
in the run records.

9 Throughput
============

9.1 Window size
---------------

The window size W decides how often an AV1 symbol needs an overlay read. For
an AV1 symbol that revisits a context in its candidate, let d be the number
of distinct other AV1 contexts used since that context's previous use. A
revisit with d up to W is found in UR or WB, and one with d = W + 1 or
W + 2 is found in EV in steady rotation (3.3). The estimate below counts
every revisit with d > W + 1 as a read that costs a cycle of the single
port, so it errs on the side of loss.

The model's syntax-shaped traffic (model/reuse.py, 40,000 candidates, half
AV1 and half HEVC, seed 7001, 213,970 AV1 revisits) gives the distribution
of d below.

.. table:: AV1 reuse distances

   ==========  =====  =====  =====  =====  =====  =====  ======  =======
   d           0      1      2      3      4      5      6-12    13-20
   ==========  =====  =====  =====  =====  =====  =====  ======  =======
   revisits    80.7%  9.9%   0.6%   2.9%   2.4%   0.4%   3.1%    0.03%
   ==========  =====  =====  =====  =====  =====  =====  ======  =======

The cycles lost for each W, taking one cycle for every revisit with
d > W + 1, are listed below.

.. table:: Cycles lost to overlay reads

   ===  ===================  =============  =============
   W    revisits d > W + 1   loss, the mix  loss, AV1 only
   ===  ===================  =============  =============
   2    5.92%                1.20%          2.38%
   3    3.52%                0.72%          1.43%
   4    3.10%                0.63%          1.26%
   5    2.49%                0.51%          1.01%
   6    1.73%                0.35%          0.70%
   ===  ===================  =============  =============

W = 3 is the smallest window that keeps the loss on the mix below 1%. W is
set to 4, one entry more, because the distribution comes from synthetic
coefficient statistics and the extra entry costs about 250 flops a lane.
Almost all of the long distances come from a chroma block reusing the
contexts of the block before it, and from the all_zero and eob_pt contexts.

9.2 Figures
-----------

The testbench measures the figures below at the ports (runs named by their
plusargs). The measured values come from the bench check of the sign-off
command (--only bench) on commit 22a3a45.

The sustained workload is the model's mix of HEVC and syntax-shaped AV1
candidates, 229 candidates and 6,126 descriptors, with overlay conflicts as
they come. The vectors place the candidates of each lane in that lane's
own banks, so on the vectors' lanes no base-bank conflict occurs.

Mode decision chooses the lane of a candidate when it sends the candidate's
first descriptor, and it knows only what it has sent and which results have
come back. The bench places the candidates in the same way, in the order of
the vectors' beats. In each beat, a lane can start a candidate when its
desc_lane_ready is high and it has fewer than two descriptors left to send.
Of those lanes, the one with the fewest descriptors outstanding (sent and
not yet answered by their candidate's result) takes the next candidate, the
lower lane on a tie. A candidate keeps its contexts, and therefore its
cost, on any lane, so a moved candidate can meet another lane at a base
bank. Such conflicts count against the figure.

The throughput figure is the rate that the block sustains while mode
decision keeps every lane busy. The fill and drain at the ends of a run are
left out, because their length follows from the length of the workload and
from where its last candidates fall, not from the block, and their share
shrinks as the stream grows. The window opens at the latest of the four
lanes' first results and closes at the earliest of their last results. The
rate of a lane is the number of descriptors in its candidates whose results
leave after its first result in the window, up to its last one, divided by
the cycles between those two results. With res_ready high a result leaves
exactly 6 cycles after its last descriptor issues, so these cycles are the
ones in which the lane issued the counted descriptors. The figure is the
sum of the four lane rates.

.. table:: Measured throughput figures

   ====================  ===============  ========  ===========================================
   Figure                Goal             Measured  Definition
   ====================  ===============  ========  ===========================================
   throughput            at least 3.95    3.9838    sum of the lane rates in the window in
                                                    which every lane has work, candidates
                                                    placed at send time
   throughput_own_split  recorded         3.9859    as throughput, every candidate on its lane
                                                    in the vectors
   burst_rate            at least 1.0     1.0000    lowest, over lanes, of symbols per cycle
                                                    between a burst's first and last issue
   result_latency        at most 10       9         worst cycles from the beat of a last
                                                    descriptor to res_valid, less the 3 cycles of
                                                    dispatch, with all four lanes ending together
   rotation_rate         recorded         1.0000    as burst_rate, rotating through 6 contexts
   ====================  ===============  ========  ===========================================

The workload run sends the workload twice from the same loaded state, first
placed at send time and then on the lanes of the vectors. Over each whole
pass, from the first beat taken to the last result less the 9-cycle
port-to-port latency, the rates are 3.8504 and 3.8553, below the goal,
because in each pass the last lane finishes 75 cycles after the first.
Placed at send time, the last candidate of lane 1 has 148 descriptors and is
sent about 90 cycles before the other lanes finish, so placement at send
time gains nothing over the whole pass. In the window of the send-time
pass the lanes lose 23 lane-cycles, of which the counters show 6 overlay
conflicts and 3 base-bank conflicts from the 93 candidates that moved. The
other 14 are last descriptors that wait for the end token while another
lane holds it: eight times two lanes and twice three lanes reached their
last descriptors in the same cycle, and the token is granted to one lane a
cycle. No counter records these cycles. The bench's trace classifies all
23, and the release 1.1 RTL loses the same cycles (record 010-lost-cycles).

With all four lanes ending candidates in the same cycle the end token
serializes them, so the latency figure is 6 for a lane alone and 9 when
four lanes end together. Candidates shorter than four descriptors on
average limit the block to one result per cycle.

10 RTL freeze
=============

The RTL is frozen at commit 3d3dace, with the outline of section 8.1: die
241.542 x 193.860 um, core 237.222 x 189.540 um. Later changes to the RTL
need a reason from a report, a review finding or a failing test, and are
made as an ECO on the routed database, with the RTL change as a patch.
The assertions of section 11.1 were added to the lane after the freeze.
They hold no logic, and the synthesized netlist with them is identical to
the one without.

11 Verification
===============

11.1 Surviving mutants
----------------------

Two mutants of the mutation check survive the testbench, because neither
changes a port in any cycle. Each rests on a rule of section 3.3 that a
concurrent assertion in the lane checks on every testbench run. The
mutation check simulates the RTL without its assertions, so these
assertions do not count as catches there. They fail a testbench run instead
when the rule they state is broken.

The surviving mutants, the reason they stay hidden and the assertion for
each are listed below.

.. table:: Surviving mutants

   ======  ==============================  ====================  ==============================================  ==================
   Mutant  Place                           Change                Reason it is not seen at the ports              Assertion
   ======  ==============================  ====================  ==============================================  ==================
   11      sram_64x256, line 15, pin       chip enable stuck     The overlay is also enabled in cycles with      overlay_read_rule,
           ce_in of                        at 1                  neither a read nor an EV write. The write       overlay_write_rule
           g_lane[2].u_lane.u_overlay                            enable is unchanged, so these are reads of
           .u_macro                                              the I-stage index. R takes the overlay data
                                                                 only in the cycle after a read that the
                                                                 overlay read rule calls for, so the extra
                                                                 data is never used.
   101     lane, line 583, x_at_ev of      term ev_parity ==     The window valid bits are cleared whenever a    ev_parity_in_x
           g_lane[2].u_lane                x_parity stuck at 1   last descriptor is in X, and the parity flips
                                                                 at that descriptor, so EV holds only entries
                                                                 of the candidate in X. When EV and X share an
                                                                 index their parities agree, and the parity
                                                                 term never decides.
   ======  ==============================  ====================  ==============================================  ==================

overlay_read_rule requires a read (chip enable without write enable) in
exactly the cycles in which an AV1 hit issues whose context is neither in
UR, WB or EV nor held by a tracked descriptor in R or X.
overlay_write_rule allows a write only while EV holds a live entry, under
rule 1 or when the descriptor in I is not an AV1 hit on EV's context.
ev_parity_in_x requires that EV, when it holds the index of a tracked
descriptor in X, also holds that descriptor's parity. The first two check
the chip enable at the input of the overlay wrapper, which passes it
unchanged to the macro pin.

11.2 Planted faults
-------------------

Six faults are planted, one at a time, in a copy of the project by the
sign-off's faults check, and each must turn a passing run or check into a
failing one. Each is a patch or script in tests/cases/faults/ whose first
lines say that it is a deliberate test bug.

The planted faults and the run or check that catches each are listed below.

.. table:: Planted faults

   ==================  ================================================  ===========================
   Fault               Change                                            Caught by
   ==================  ================================================  ===========================
   ev_forward          R no longer finds a context that waits in EV      testbench run ``reuse``
                       (design review DR-1)
   ev_parity           the parity compare leaves the EV liveness test,   testbench run ``reuse``
                       so a finished candidate's entry is written
                       (DR-4)
   load_in_candidate   an open candidate no longer keeps its lane busy,  testbench run ``loads``
                       so a load is taken in a gap (R2-1)
   loop_multicycle     a two-cycle setup path on the update registers    make check-loop
                       in the functional constraints
   lockup_open         the D pin of the lockup latch is disconnected     make check-scan
                       in the final database
   valid_reset         the I-stage valid bit loses its reset (DR-6)      make check-reset
   ==================  ================================================  ===========================

Three limits of these catches were found while planting them. ev_parity is
caught only by the assertion overlay_write_rule, because the stale overlay
writes are never read back and no port changes. The parity compares in the
R-stage window match, the I-stage window checks and the R follow test were
dropped in copies one at a time, and every testbench run still passed.
Reading the pipeline, the window is cleared in the cycle in which the last
descriptor is in X, before the next candidate's first hit reaches R, so
these compares appear never to decide; this is an argument, not a proof,
and the DR-4 fix rests on the window and tag clears. valid_reset exercises
only the RTL part of the reset check, because its copy is not synthesized
or laid out again, so no planted fault shows that the netlist parts of that
check would catch a reset lost in synthesis or layout.

12 Release 1.1
==============

12.1 Change
-----------

Release 1.1 returns with every result the number of non-empty descriptors
of its candidate, the last one included, saturating at 65,535, in
res_data[61:46] (interface 3.1), and reads 0x444B0402 from the ID
register. Nothing else changes at the ports or in the registers, and the
throughput, latency and reset behaviour are those of release 1.0.

The logic of the change is listed below by unit.

.. table:: Release 1.1 logic

   ==================  ================================  =======================================================
   Unit                Registers                         Function
   ==================  ================================  =======================================================
   cost_accumulator    count[15:0]                       running count of the candidate, on the free clk, cleared
                                                         by the core reset and after each last descriptor
   cost_accumulator    result_count[15:0]                count with the last descriptor, captured on the result
                                                         gate with result_cost
   result_merge        entry_count[7:0][15:0]            count of each output-buffer entry, beside entry
   result_merge        res_data[61:46] (1.0 registers)   count of the result word, from entry_count or the lane
   apb_regs            prdata[1:0] (1.0 registers)       the new ID value
   ==================  ================================  =======================================================

The running count is clocked by the free clk and not by stage A's gate,
because that gate ticks only after a cycle with a descriptor in C, so a
count on it would miss its clear after a one-descriptor candidate. Every
1.0 register keeps its name and bit. The count is an array of its own, so
the packed entry array, named by flat index, is not widened.

12.2 ECO
--------

The RTL of release 1.0 stays in rtl/, and make still builds 1.0's routed
database unchanged. The change is a patch in eco/count/ that make applies to
a copy of the RTL under build/, with patches for the model and the
testbench beside it. The patched RTL is synthesized with release 1.0's
script, and a script on 1.0's final routed database (eco/count/layout.tcl)
puts the change into the layout:

1. The new registers and the registers whose next state changed are found
   by name in the two synthesized netlists, and their fan-in cones are
   copied from the patched netlist, up to registers, ports and macro pins
   of release 1.0.
2. New registers are scan flops under their synthesized names. The D
   inputs of the existing res_data[61:46] and prdata[1:0] registers are
   reconnected, and the cells that held them (16 AND gates and 2 APB
   gates) are removed once they have no load.
3. Every 1.0 cell is locked. New registers start beside the 1.0 register
   of the same bit (the accumulator's total, result_cost, the entry's cost
   bits), new gates at the mean of the pins they are wired to, and all are
   legalized into free sites.
4. A 1.0 net that the new logic taps on a path with little setup slack gets
   a buffer of its own, so that its old loads keep their timing.
5. The new flops join leaves of the ungated clk tree near them, and each
   lane's captured count takes copies of that lane's result gate, on the
   gate's own clock, enable and scan enable nets. Scan enable comes from
   the nearest 1.0 net of its distribution whose loads stay under the most
   that a 1.0 scan enable net with the same driver cell carries.
6. The 256 new flops are shared among the 12 chains, so that every chain
   ends at 1,247 or 1,248 flops, and stitched only into clk segments after
   chain 0's lockup latch.
7. Only the nets whose pins changed are routed again. Repair works on the
   new logic alone, and fill is put back.
8. A timing round on the extracted layout, repeated until it finds nothing
   to do (three rounds at most), each ending with a route of the touched
   nets, fill and a new extraction. Scan enable nets are timed with
   scan_en free, since both modes hold it by case analysis, and a net over
   280 ps at SS passes its new flops to nets under 200 ps. A 1.0 end whose
   hold slack the change made smaller, and which lies under 1.0's worst
   plus 2 ps, is repaired up to that mark, since new loads on a clock
   buffer clock the 1.0 registers behind it later (design review EC-6).
   Where the new logic reads under its target, its late cells take their
   SLVT cells and the setup repair runs again.

The ECO's setup and hold targets in the flow's own timing (at least +18 ps
and +12.5 ps on the new paths) come from the flow's optimism against the
sign-off on 1.0's worst paths (record 010-flow-against-signoff). Paths of
release 1.0 keep their cells and, where their slack is small, their wires.

12.3 Layout
-----------

The ECO's cells are shown below over the layout, by function group. The
lane logic sits beside each lane's accumulator, above the upper row of bank
memories, and the output buffer's count and the res_data logic at the west
edge beside the result port.

.. figure:: figures/eco_cells.png
   :width: 100%

   Cells of the release 1.1 ECO on the layout (make count-eco-figure)

12.4 Verification
-----------------

The model, the vectors and the testbench of release 1.1 are patches in
eco/count/ beside the RTL patch. The testbench compares every result word,
count included, with the patched model's, in every run, on the RTL and on
both netlists. Four cases written from interface 3.1 are added to the
limits and core_reset runs (tests/cases, section 4 of its README): a
candidate of more than 65,535 descriptors on every lane, candidates with
empty slots between their descriptors, candidates with every flag, and
core resets inside a candidate and during a stall, each followed by a
one-descriptor candidate and a result taken in the first cycle that the
result port can give one. The ID register is read in the first APB access
after each reset.

The planted faults of release 1.1 and the run or check that catches each
are listed below.

.. table:: Planted faults of release 1.1

   ==================  ================================================  ===========================
   Fault               Change                                            Caught by
   ==================  ================================================  ===========================
   count_stage_clock   the running count clocked from stage A's gate     testbench run ``core_reset``
                       (design review EC-2)
   count_wraps         the count wraps at 65,536 instead of saturating   testbench run ``limits``
   ev_forward,         the faults of section 11.2, on the patched        as in section 11.2
   ev_parity,          sources and the ECO layout
   load_in_candidate,
   loop_multicycle,
   lockup_open,
   valid_reset
   ==================  ================================================  ===========================

Count bits 7 to 15 reach only three of the eight output-buffer entries in
the testbench, so a fault in those bits of the other five entries would
not be seen. Covering every entry would double the limits run's time at
gate level.

13 Release 2.0: the 1.6 GHz grade
=================================

13.1 Targets
------------

Release 2.0 implements release 1.1's logic again, from synthesis, and
closes it at 625 ps (1.6 GHz) at SS, 0.63 V, 100 C. It is a drop-in for
release 1.1 with the same ports, pin shapes, pin order, die and core, the
same cycle behaviour at every port and the same results bit for bit, so
the testbench of release 1.1 checks both. The targets that differ from
release 1.1's are listed below. Every other target of section 1 and of
release 1.1 holds unchanged.

.. table:: Targets of the 1.6 GHz grade

   ================================  ====================  ========================================
   Target                            Release 1.1           Release 2.0
   ================================  ====================  ========================================
   clk period at SS                  680 ps                625 ps
   setup and hold uncertainty        20 and 8 ps           20 and 8 ps
   OCV and macro derates             5%, 10%               5%, 10%
   port budgets outside the block    300, 270, 370 ps;     the same picoseconds
                                     2.5 ns APB
   APB handshake and reset-pin       680 ps; clk to pclk   625 ps (one clk period); clk to pclk
   bounds                            450 ps                450 ps
   update loop, routed               > 0 ps, no exception  > 0 ps, no exception, with the X-stage
                                                           registers into the update register
   static IR drop per rail           3%                    2.44% (release 1.1's reading)
   pins, pin order, die and core     release 1.0's         release 1.1's, held by the frozen check
   scan                              12 chains, 100 MHz    12 chains stitched anew, 100 MHz
   SLVT share of cells               at most 35%           at most 35%
   ================================  ====================  ========================================

The grade's constraints are constraints/fast_func.sdc for the functional
mode, which restates the APB handshake and reset-pin bounds as one clk
period of 625 ps, and release 1.0's constraints/shift.sdc for shift.

13.2 Paths short at 625 ps
--------------------------

Every single-cycle path loses 55 ps at 625 ps, since the uncertainty, the
derates and the external delays stay. In release 1.1's sign-off timing
(run 014, func mode, SS), 1,019 of the 34,004 setup endpoints read under
55 ps, in 62 classes by end and start register
(``fast/endpoint_classes.py``). They are grouped below by path, with the
worst slack at 680 ps, the slack that the same layout would read at
625 ps, and the means that the grade takes for each.

.. table:: Endpoint classes of release 1.1 short at 625 ps

   ==================================  =====  =========  =========  =============================================
   Path                                Ends   At 680 ps  At 625 ps  Means
   ==================================  =====  =========  =========  =============================================
   AV1 bank read into the X-stage      296    +3.4       -51.6      lane registers beside the crossbar's last
   source and rate registers                                        choice, macro clocks 15 ps ahead of the
                                                                    registers, SLVT on the mux cells, mapping at
                                                                    625 ps
   state-load port into the loader     149    +17.4      -37.6      write, phase and count registers at the south
   (write data, clock-gate enable,                                  pins, port buffers at the pins, the enable
   phase, counts, events)                                           cone sized for delay
   X-stage registers into the update   238    +21.6      -33.4      X and update registers of a lane in one
   register (x_follow, x_rate,                                      region, so that they share clock branches,
   x_below, x_source)                                               the loop mapped for delay and the X
                                                                    registers sized for their loads
   result port (res_ready into the     117    +20.6      -34.4      result and buffer registers at the west pins,
   result, entry count and room                                     res_ready buffered at its pin
   registers)
   overlay address from the issue      8      +24.6      -30.4      issue registers of a lane beside its overlay
   stage (i_index, i_kind, parity)                                  (lane regions)
   update loop (ur_word, ur_rate       34     +28.9      -26.1      mapping for delay, SDFH registers sized for
   into ur_word)                                                    their ten loads
   CANDIDATES and LOAD_WAIT counters   6      +26.5      -28.5      sizing and SLVT on the counter's carry
   lane compute stages (c_width,       123    +31.2      -23.8      mapping for delay, sizing, SLVT
   a_operand, accumulator, X-stage
   registers from the R stage)
   issue and tag paths (FIFO into      39     +35.9      -19.1      lane regions, sizing
   i_index, i_hit, free; tag states;
   lane-ready from desc_data)
   bank requests and token arbiter     9      +47.6      -7.4       sizing
   ==================================  =====  =========  =========  =============================================

Over half of these endpoints (562) are on ports or on the bank read, where
wire and placement decide, and the rest are register-to-register logic inside
a lane, where mapping, sizing and threshold voltage decide. SLVT is
bounded at 35% of cells and release 1.1 uses 20.5% of its 80,864 placed
cells, so about 11,700 more cells could be SLVT at the same count. Repair
chooses the threshold voltage by slack, and the share is measured on every
layout (make fast-check-layout-figures).

13.3 Floorplan
--------------

The die, core, rows and pins are release 1.1's. The signal pins are placed
by fast/pins.tcl, which fast/write_pins.tcl writes once from release 1.1's
routed database (697 pins, each with its layer, shape and centre), and the
sign-off's frozen check compares them with that database again. The
macros stand as in section 8.2, placed by the same script on the same
core.

Each lane has a planned box in its half of its band, beside its overlay,
as section 8 plans it: lanes 0 and 1 in the north band and lanes 2 and 3
in the south band, west and east of the core's centre line. The box is
found by query: the overlay's box gives the corner, the bank macros give
the inner edge of the band and the core's centre line parts the two
lanes; each is about 3,800 um2. A placement region in that box, holding
the lane's registers and the logic that the unit table of the layout
figure gives the lane (flow/units.tcl) less the crossbar, was the plan.
Run 015 (runs/015-grade-placement.rst) found that every layout with the
lanes held there overflows the global route by 1,365 to 2,433 gcell edges
in the passage between the two pairs of bank columns: each lane reads all
twelve banks, whose pins face the channels of the middle band, and with
the lanes in the bands all read data must leave the middle band through
its three passages. The repair on those routes ended 416 to 527 ps short.
So no region steered the grade's placement in run 015. The lanes spread
over the channels as in release 1.0, each lane's planned box was kept in
the database as a property, and the placed-design check measured each
lane's registers against it (make fast-check-lanes), which stayed open.
This held for run 015 only. The bank field of section 13.4 forms each
lane's read data in the bank channels, so its regions no longer draw every
read through the passages, and it replaces this choice.

In run 015 placement kept the two channels between the bank columns,
where the banks' read and write pins face each other, to 25% fill by soft
blockages, and placed at a target density of 0.62 in place of release
1.0's 0.72. The density stays; the fill limit went with the bank field of
section 13.4, whose slices fill the channels. With the channels full of
cells the read and write wires left the pins around them, with detours up to twice the distance, and the
global route read wire delays of 1,000 to 5,000 ps per mm on the bank
reads into the lanes' source registers and on the loader's write data.
With both settings the repair on global routes ended 12.9 ps short, on
port paths from load_valid alone, where the same flow without them ended
122.7 ps short (run 015). The passage between the two pairs is left to
the placer: held to 25% too, it pushed the north-south wires elsewhere
and cost 48 ps.

The port paths of section 13.2 end at the state loader's write, phase and
count registers and at the result merge's result and buffer registers.
These registers also start paths into the banks and are fed from every
lane, so the grade leaves them to the timing-driven placer. Section 13.4
planned regions at their pins; held there in run 016 they made the
control paths from the lanes longer and placement worse, so those regions
are not made.

13.4 Bank field
---------------

The grade's fourth layout attempt builds the bank field that section 8
plans, with a crossbar slice in each bank channel, the last choice of each
read beside its lane, and each lane in its band beside its overlay. Run
015 laid the grade out on release 1.0's field with release 1.1's crossbar,
one flat AND-OR per lane and bit. The placer put those ORs in the centre
passage and the south band, so the read data of banks 0 to 3 and of banks
4 to 7 crossed banks 2 and 3 or 4 and 5 sideways. Over a macro only M5 to
M7 carry signals, so M6 is the one horizontal layer there, and the core
grid's M6 straps (pairs of 0.288 um every 2.7 um) take about 30% of its
tracks. On the two routed layouts nearest closure (kept and ncd25) the
router's faults sat on M6 over AV1 banks 3 and 5.

The columns and passages of the middle band (y 49.68 to 143.40 um) are
listed below. The even AV1 banks form the upper row (y 96.60 to
143.40 um) and the odd banks the lower row (y 49.68 to 96.48 um). The
scripts find every column, channel and passage from the macros by query.

.. table:: Columns and passages of the middle band

   ==================  ==================  ==========================================
   Column              x, um               Pins and contents
   ==================  ==================  ==========================================
   west logic          2.16 to 13.446      descriptor and result pins at the west
                                           edge of the core
   AV1 banks 0 and 1   13.446 to 46.696    bank pins on the east edge
   west channel        46.696 to 71.712    pins of banks 0 to 3, west slice
   AV1 banks 2 and 3   71.712 to 104.962   bank pins on the west edge
   centre passage      104.962 to 119.988  no bank pins
   AV1 banks 4 and 5   119.988 to 153.238  bank pins on the east edge
   east channel        153.238 to 178.254  pins of banks 4 to 7, east slice
   AV1 banks 6 and 7   178.254 to 211.504  bank pins on the west edge
   east logic          211.504 to 224.748  faces the HEVC bank pins
   HEVC banks 0 to 3   224.748 to 239.378  bank pins on the west edge
   ==================  ==================  ==========================================

Crossbar slices. For each lane, the OR of the four AV1 banks that face a
channel is formed in that channel by a slice of the crossbar, and only the
last choice between the two channels is made beside the lane. The parts
of the grade's crossbar are listed below.

.. table:: Crossbar of the grade

   ===================================  ==============================================  =======================
   Part                                 Function                                        Place
   ===================================  ==============================================  =======================
   u_crossbar.g_slice[0].u_slice        OR of banks 0 to 3 for each lane, by grant      west channel
   u_crossbar.g_slice[1].u_slice        OR of banks 4 to 7 for each lane, by grant      east channel
   u_crossbar.channel_data[1:0][3:0]    each slice's word for each lane, kept nets      along the channels
   last choice                          OR of the two channels' words of a lane         with the lane
   HEVC select                          OR of the four HEVC banks' fields, by grant     with the lane
   source select                        R-stage choice of the AV1 source (section 3.3)  with the lane
   ===================================  ==============================================  =======================

The slices come from the grade's own RTL patch (fast/rtl.patch), which
make applies to a copy of release 1.1's patched RTL, so rtl/ is
unchanged. The patch adds the module bank_slice (bank_slice.sv) and one
instance of it per channel inside the crossbar. Synthesis keeps the nets
channel_data, so each channel's OR stays a cone of its own that placement
can hold in the channel. The grant registers av1_select and hevc_select
keep their names and indexes, and the assertion that a lane is granted at
most one bank a cycle stays. The change is logic restructured within the
R stage, with the register set and every port's cycle behaviour kept.
make fast-equiv-rtl proves the grade's synthesized netlist equal to
release 1.1's RTL, and make fast-equiv proves the same netlist equal to
the grade's RTL.

Only bits 234:0 of a word are used (the 235-bit CDF word), so each
channel carries 940 read wires, north to lanes 0 and 1 and south to lanes
2 and 3, on M3, M5 and M7 along the channel. The plan feared that the
loader's 256-bit write bus to the upper banks would bring the middle of a
channel to about 1,250 wires against about 1,345 free vertical tracks
(93%), and meant to run it over the bank columns on M5 and M7. No route
guide does so: on the grade's placed layout the track budget counts 93
nets at the west channel's middle and 49 at the east one's, under 7% of
their free tracks, and the router leaves no fault there (run 016).

Grid over the macros. Over the twelve large macros (the eight AV1 banks
and the four overlays) M6 is thinned to a few strap pairs per macro,
joined to M5 below and M7 above. Their number is the setting
macro_m6_pairs in fast/settings.tcl. M6 is not removed, because the
macros' M4 supply pins join only M5 and every via from M5 up passes M6.
The grade keeps three pairs, which leave 702 of a bank's 732 M6 tracks
free where release 1.1's grid leaves 562. The cell areas keep the straps
and mesh of section 8.4. The HEVC banks, where the drop is worst, get a
grid of their own with M5 straps every 0.9 um and M6 straps every
1.35 um (hevc_grid_pitches), which join their M4 supply pins to M7 over
more vias. Before any route the drop is estimated on the placed layout
and compared with release 1.1's grid on the same placement (make
fast-ir-estimate). The estimate only compares grids, and the sign-off's IR
check holds the drop at 2.44% on each rail. Run 016 gives both.

Regions. fast/field.tcl makes the regions of the bank field by query from
the macros, the pins and the instance names, and the setting
field_regions selects those that are made. The regions are listed below.

.. table:: Regions of the bank field

   ==========================================  =======================================================  ========
   Cells                                       Place                                                    Held
   ==========================================  =======================================================  ========
   crossbar slices and their grant registers   their channels                                           yes
   each lane                                   its half band beside its overlay, with the end of the    no
                                               channel on its side for the area it lacks
   X stage of each lane (x_source, x_rate      the inner edge of the lane's half band, on the centre    no
   and the cells between the channel outputs   line between the two channel mouths
   and them)
   state loader                                at the state-load pins on the south edge                 no
   result merge and end token                  at the result pins on the west edge                      no
   descriptor dispatch                         below the result merge at the descriptor pins            no
   ==========================================  =======================================================  ========

A lane's region is sized from the lane's cell area at the grade's
placement density of 0.62 with the growth that run 015's kept layout saw
from floorplan to placement (1.17). A lane then needs about 4,130 um2,
where its half of the band gives 3,800 to 3,860 um2 less its X stage, so
the region takes the end of the channel on its side at the mouth. The X
stage stands between the two channel mouths so that a corner lane's bank
reads run from both channels to one place.

Only the slices are held. Run 016 held the lanes, their X stages and the
port units as planned, and found placement 101 to 270 ps short and the
global route's repair 299 ps short with 37% of the die above what the
detailed route can fill: the lanes stretch between their overlays and the
centre line, the control paths between the lanes and the units at the
west edge run 114 to 220 um, and the lanes' channel ends crowd the bank
pins. With the slices alone in their channels the lanes still settle
mostly in their bands beside their overlays (69 to 83% of each lane's
registers lie in its half band), the layout routes without a fault and
closes 625 ps. Each lane's half band is kept in the database as the
property region_laneN, and make fast-check-lanes measures each lane's
registers against it and reports each region's fill. That check stays
open, listed in tb/pending.

Track budget. Before a global route is judged, make fast-track-budget
counts from the placed netlist and the floorplan the signal nets that
must cross each passage, channel mouth and macro column, and compares
them, per layer, with the tracks that the grid leaves free. It also gives
each lane's longest bank-read wire, from a bank's read-data pins to the
lane's x_source registers, against a wire budget of 27 ps, which is
derived below from release 1.1's worst bank read (AV1 bank 6 into lane
0's x_source[136]).

.. table:: Wire budget of the bank read

   ==============================================  ========
   Item                                            ps
   ==============================================  ========
   macro clock-to-output, derated                  240
   eight cells of the crossbar and source select   307
   nets                                            78.6
   lost to the clocks                              12
   slack at 680 ps                                 +3.4
   slack at 625 ps                                 -51.6
   nets at zero slack, cells and clocks unchanged  27.0
   ==============================================  ========

The script converts length to delay at 0.33 ps per um, within the 320 to
335 ps per mm that run 015 gives as the best for these wires, so the
budget is about 82 um. Gains in the cells and clocks (section 13.2) add to
it. At that rate lane 1's 165 um read takes about 54 ps, so the bank read
closes only if those gains cover the rest.

Routed trials. A routed trial is judged first by its router faults and
then by its timing. A layout with faults cannot be extracted, signed off
or held to the loop check, so zero faults is the first gate. A track
count within supply does not rule faults out, since every routed layout
of run 015 whose overflow was recorded had a global route without
overflow. Each routed trial records the timing of its global route beside
its routed timing, because run 015's routed layouts read 48 ps worse than
their global routes, where release 1.0's read 10 to 20 ps better.

13.5 Clock tree
---------------

The clock tree is built with the method of section 8.5: the register tree
of clk first, with the macros' clock pins off it, then each macro on a
leaf buffer of its own fed 15 ps ahead of the registers' mean arrival.
Insertion delay is about 300 ps at SS, so the 5% early derate on the parts
of launch and capture paths that are not shared costs up to 30 ps. The
grade's tree is bounded to 15 ps of skew (fast/settings.tcl), where
release 1.0's is bounded to 30 ps: under the wider bound, neighbouring
registers on the lanes' deepest paths met up to 37 ps of skew against
them. The macros' 15 ps lead is the only skew given on purpose; it
shortens the bank read and eats into the macros' own hold, which the flow
repairs at FF in both modes with the registers' hold, as in release 1.0.
The tree tool's own skew on purpose (for late inputs, or spent on data
paths) gained nothing on the grade's worst ends in run 015 and is not
used.

13.6 Update loop and register sizing
------------------------------------

Synthesis maps the logic against the 625 ps clock at high effort, and the
layout's repair rebuilds and sizes the loop's cones against the sign-off
reading of each path. In release 1.1 the loop starts at an SDFHx1 register
that drives ten loads with 136 ps of clock-to-output, so the grade lets
repair size the scan flops (SDFH and SDFL, x1 to x4) after they are
swapped in, where release 1.0 held them at the synthesized drive. The
registers keep synthesis's threshold voltage: with every register, clock
gate and lockup latch swapped to LVT, the placed timing gained, but the
global route read 16 to 76 ps worse after repair in each of four pairs of
trials (run 015). The loop stays one cycle with no exception, and the loop check also times the
X-stage registers into the update register (design review GR-1).

13.7 Power grid
---------------

The grid of section 8.4 is kept, with its rails, straps and mesh, but for
M6 over the twelve large macros, which the bank field thins, and M5 and M6
over the four HEVC banks, which it makes denser (section 13.4). The power
rises with the clock: of release 1.1's 114.4 mW, 20.4 mW is the stated
macro power and the other 94.0 mW scales to about 102 mW at 625 ps, which
would take the drop from 2.44% to about 2.62%. The drop is worst at the
HEVC memories near the east edge. With release 1.1's straps there the
sign-off read 2.70% at HEVC bank 2; with M5 every 0.9 um and M6 every
1.35 um over the HEVC banks it holds 2.44% on each rail (run 016).

13.8 Scan, RTL and equivalence
------------------------------

The scan flops are swapped in after the floorplan and stitched by place
after the first global placement into 12 chains by release 1.0's script,
which keeps each chain within one flop of the others and puts a lockup
latch where a chain passes from pclk to clk flops. The chains differ from
release 1.1's in order, length and polarity, so the grade is a drop-in in
functional mode, while test patterns are generated again from the grade's
chain table in the integration notes. The RTL is release 1.1's patched
copy with the grade's crossbar slices (section 13.4), made because run
015's routed layouts could not carry the flat crossbar's read data. The
sign-off proves the grade's netlist equal to the grade's RTL, and make
fast-equiv-rtl proves its synthesized netlist equal to release 1.1's RTL,
with registers paired by name. Any further change of the RTL would be made
only where a timing report shows a path that placement, the clock tree,
sizing, threshold voltage and mapping cannot close, and would keep every
port's cycle behaviour. Synthesis keeps every register (no retiming), as
in release 1.0.

13.9 Hand-off
-------------

The grade is signed off as drawknife_fast, with its own design
description (fast/design.json) and configuration
(signoff/drawknife_fast.toml), whose frozen check compares pins, pin
order and outline with release 1.1's routed database. The own checks run
on the grade's layout: scan shift through every chain, the four-state
reset run, the loop check and the SLVT share. The views are those of
release 1.1 (GDS, LEF, Liberty at SS and FF with the sign-off's derates,
netlist, SPEF and SDC), made from the grade's layout and read back once.
The testbench runs at 0.625 ns (+period_ns), so throughput, burst and
latency and the power workload are measured at the grade's clock. The
hand-off comes from the grade's ECO stage (fast/eco.tcl), which runs on the
routed layout: it puts back a buffer between each port and its logic
where repair joined them, routes the nets it touched again, repairs
timing on extracted wires with a 10 ps margin, and gives a register that
still ends a setup miss its LVT twin of the same footprint, unless the swap
gains no setup or leaves a hold miss (run 017 shows it acting on a copy
timed 8 ps tighter). Run 015 left
the grade with no layout that routes clean; run 016's layout on the bank
field routes clean and is the one signed off
(runs/016-grade-bank-field.rst).

14 Release 1.2: memory clock gates
==================================

Release 1.2 is release 1.1's function with the clock of each of the 16
memories gated. Release 1.1 draws 114.2 mW on the sustained workload at
the typical corner (run 022), and about 63 mW of it is the clock-pin
energy of the memory views, 1.345 pJ on each edge whether or not the
macro is enabled. A memory is enabled in 7 to 19% of cycles on the same
workload (section 14.6), so a gate that passes only the edges on which
the macro can act recovers most of that power. Release 1.2 is a drop-in
for release 1.1: the same ports, pin shapes, pin order and outline, the
same cycle behaviour at every port and the same results, so the one
testbench checks it.

14.1 Targets
------------

Release 1.2 is closed to release 1.1's targets at 680 ps, with the static
drop of each rail at or under release 1.1's 2.44% and a power goal. The
differences from release 1.1 are listed below.

.. table:: Release 1.2 against release 1.1

   =================================  ============================  ======================================
   Item                               Release 1.1                   Release 1.2
   =================================  ============================  ======================================
   configuration                      drawknife_count, ECO on 1.0   drawknife_lp, layout from synthesis
   clk period, uncertainty, derates   680 ps, drawknife.limits      the same
   static IR drop, worst rail         <= 3%                         <= 2.44%
   power, workload, typical corner    recorded                      <= 70 mW, memories' stated power in
   memory clocks                      free-running clk              one gate per macro, in its wrapper
   RTL                                rtl/ and the count patch      the grade's RTL and lp/rtl.patch
   floorplan and grid                 release 1.0's                 the grade's bank field (13.4, 13.7)
   pins, pin order, outline           release 1.0's                 release 1.1's, held by the frozen check
   ID register                        0x444B0402                    0x444B0402
   =================================  ============================  ======================================

14.2 Memory clock gate
----------------------

Each memory wrapper (sram_64x256, sram_64x28) holds a clock gate beside
its macro and gains one input, clock_enable, which its parent drives. The
macro's ce_in keeps the exact chip_enable of release 1.1, so the macro acts
on exactly the edges it acted on before, and the gate passes a superset of
them. clock_enable must be high in every cycle in which chip_enable is,
and the wrapper asserts it (gate_covers_enable). The enables are listed
below.

.. table:: Memory enables

   ==============  =====================================  =========================
   Memory          chip_enable (ce_in)                    clock_enable (gate)
   ==============  =====================================  =========================
   base bank       load write or any lane's request       chip_enable
   lane overlay    overlay_read or ev_write               i_av1_hit or ev_live
   ==============  =====================================  =========================

A base bank's chip_enable is formed from the requests before arbitration
and the load write, so it is early enough to open the gate itself. An
overlay's chip_enable waits on the window compares that also select its
address, which is too late for a gate, so the gate opens on any AV1 hit in
I or any live eviction. overlay_read implies i_av1_hit and ev_write
implies ev_live, so the gate covers chip_enable. The overlay gate opens in
about 2.5 times as many cycles as the macro is enabled.

The gate's test enable is tied low. The macros are on no scan chain, and
a gate that follows clock_enable in shift too gives each macro only the
edges on which its exact enable can act, so the rule of section 7 that
scan_en opens every clock gate holds for every gate but these 16.

The gate drives the macro's 25 fF clock pin. Its size comes from the SS
and TT views (lp/gate_size.tcl, make lp-gate-size) with a 40 ps edge at its
clock pin. The macro allows a 227 ps transition at its clock pin, and the
clock slew at TT is held to 60 ps. ICGx5 (RVT) is the smallest gate that
passes both with room for the wire. The figures are listed below.

.. table:: Gate sizes at the macro clock pin, no wire

   ==========  ===============  ==============  ===============  ==============
   Gate        Delay, SS (ps)   Slew, SS (ps)   Setup, SS (ps)   Slew, TT (ps)
   ==========  ===============  ==============  ===============  ==============
   ICGx1       183.6            267.5           62.3             164.8
   ICGx2       108.2            135.9           65.3             84.3
   ICGx3       85.9             92.8            66.1             57.8
   ICGx4       76.0             71.3            67.2             44.6
   ICGx5       71.8             59.7            67.7             37.6
   ICGx8DC     48.1             37.2            117.3            23.5
   ==========  ===============  ==============  ===============  ==============

The RTL instantiates the common clock_gate wrapper (ICGx1), and the layout
sizes the 16 memory gates to ICGx5 before the clock tree is built.

14.3 Clock tree
---------------

Release 1.2 has its own tree step (lp/cts.tcl) beside release 1.0's. Each
memory gate is sized, taken off the clock net, and the register tree is
built without it. Each gate is then placed at its macro's clock pin and
fed from the tree net nearest the pin whose arrival at SS leaves the
gate's delay (72 ps) before the macro's target. The target is the
registers' mean arrival less 15 ps, as in release 1.0, so the bank-read
and overlay paths keep the clock that they were closed with, and the
macro inputs keep their hold margin at FF. A second round moves each feed
by the error that the first left, where that gains. The step writes each
gate's clock arrival and its macro pin's arrival to macro_clocks.rpt.

14.4 Layout
-----------

Release 1.2 is laid out from synthesis on the grade's bank field (section
13.4), with the grade's floorplan, regions, thinned grid, pins and
placement density, and the grade's route and ECO stages. Only the
crossbar slices are held by region, as in the grade. The 55 ps that 680
ps gives over 625 ps are spent on power, not speed. Synthesis is release
1.0's script at its own effort, which maps for 680 ps, and the layout runs
at normal effort, so repair stops at its margin. The settings are in
lp/settings.tcl over the grade's, and the make targets in lp/lp.mk. The
register set, stage boundaries and latency are release 1.1's.

14.5 Proof of sameness
----------------------

The equivalence tool compares the macros as black boxes at their pins, so
a gated clock pin differs from release 1.1's from the first cycle after
reset, when no memory is enabled. The proof is therefore in three parts,
and each is a make target.

.. table:: Proofs of release 1.2

   ========================  ==========================================================
   Target                    Claim
   ========================  ==========================================================
   lp-equiv-rtl              release 1.2's synthesized netlist equals release 1.1's RTL
                             with lp/rtl.patch applied, macros boxed
   lp-equiv                  the routed netlist equals the synthesized one, and the
                             synthesized one equals release 1.2's RTL
   lp-wrapper-proof          each gated wrapper equals the ungated one, with the memory
                             model inside both and the gate taken as an enable, when
                             clock_enable covers chip_enable
   lp-enable-proof           chip_enable implies clock_enable at all 16 memories, in
                             every register state
   lp-wrapper-sim            gated against ungated wrappers, random enables, writes and
                             reads over every address, three seeds
   ========================  ==========================================================

The wrapper proof states the cover in its harness: the gated wrapper's
clock_enable is chip_enable or a free input. The enable proof cuts every
register, memory and macro output to a free value, so it holds in every
state, not only the reachable ones. The wrapper assertion checks the same
claim in every simulation of the whole block. Two known faults show the
checks failing (tests/cases/faults): an overlay gate without ev_live fails
the enable proof and fires the assertion in 10 of the bench's 12 tests,
and a 64x256 wrapper whose gate drops writes fails the wrapper proof and
the wrapper simulation.

14.6 Estimate and measured figures
----------------------------------

The plan counted the memory enables per descriptor on the model's traffic
(20,000 candidates of the workload mix) and estimated that about 2.1 of
the 16 macros are clocked in a cycle with exact enables, and that the
block would draw about 60 mW, or about 63 mW with the overlays' earlier
gate enable. The bench's workload window gives the shares below (make
lp-activity, run 018).

.. table:: Memory shares, estimate against workload

   ================  ============  ===================  ====================
   Memories          Estimate      Enabled, measured    Gate open, measured
   ================  ============  ===================  ====================
   AV1 base banks    about 11%     9.8% (6.7 - 14.2)    as enabled
   HEVC base banks   about 20%     16.4% (13.8 - 18.9)  as enabled
   lane overlays     12%, 33%      10.3% (8.8 - 13.2)   25.7% (20.3 - 32.0)
   ================  ============  ===================  ====================

About 2.5 macros are clocked in a cycle. The sign-off measures 62.99 mW on
the workload at the typical corner (run 022), against release 1.1's 114.21
mW. The memories' views fall from 65.6 to 12.1 mW, and the rest of the
block draws 30.5 mW against 28.2 mW. The figures rest on the typical-only
fakeram views, which charge their clock pin on every edge that reaches it
and state a fixed power, so they are estimates. A compiled memory gates
its own clock on its enable, and on one the saving would be the clock pin,
the gated branch and the memory's idle clock power, and smaller.
