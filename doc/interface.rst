.. ==========================================================================
.. interface.rst
.. Ports, formats, registers and ordering rules of drawknife
.. ==========================================================================

=======================
drawknife: interface
=======================

drawknife estimates the rate of encoder candidates. Mode decision sends each
candidate as a stream of HEVC bins or AV1 symbols, and the block returns the
rate of every candidate as an unsigned 32-bit value with 15 fractional bits
(Q17.15). This document gives everything that can be seen at the ports and
registers. The numbers in it are for LANES = 4, the built configuration.

1 Ports
=======

The ports are listed below by interface. Directions are seen from the block.
Every output is driven by a register, except the scan outputs in shift mode.

.. table:: Ports

   ====================  =====  ===========  =====  ==================================================
   Port                  Dir    Width        Clock  Function
   ====================  =====  ===========  =====  ==================================================
   clk                   in     1                   core clock, 680 ps
   rst_n                 in     1            clk    core reset, active low, asynchronous assertion allowed
   desc_valid            in     1            clk    descriptor beat offered
   desc_ready            out    1            clk    descriptor beat can be taken
   desc_data             in     256          clk    eight 32-bit descriptors, slot s in bits 32s+31:32s
   desc_lane_ready       out    LANES        clk    lane l can take its slots of one more beat at once
   res_valid             out    1            clk    result offered
   res_ready             in     1            clk    result can be taken
   res_data              out    64           clk    result word
   load_valid            in     1            clk    state-load beat offered
   load_ready            out    1            clk    state-load beat can be taken
   load_data             in     256          clk    state-load beat
   load_last             in     1            clk    last beat of a state load
   pclk                  in     1                   APB clock, 5 ns, asynchronous to clk
   presetn               in     1            pclk   APB reset, active low
   paddr                 in     12           pclk   byte address
   psel                  in     1            pclk   APB select
   penable               in     1            pclk   APB access phase
   pwrite                in     1            pclk   APB write
   pwdata                in     32           pclk   APB write data
   prdata                out    32           pclk   APB read data
   pready                out    1            pclk   APB transfer done
   pslverr               out    1            pclk   APB transfer error
   scan_en               in     1                   scan shift enable, 0 in functional mode
   scan_in               in     12                  scan chain inputs
   scan_out              out    12                  scan chain outputs, 0 in functional mode
   ====================  =====  ===========  =====  ==================================================

Every valid/ready stream transfers a beat in each rising clk edge at which
both valid and ready are high. The sender must hold valid and the data
stable until the beat is taken.

2 Descriptor stream
===================

2.1 Descriptor format
---------------------

A beat carries eight descriptors. Slot s of a beat feeds lane s mod LANES,
so with four lanes, lane l takes slot l and then slot l+4 of each beat.
Each 32-bit descriptor has the fields below.

.. table:: Descriptor fields

   =======  ========  ======================================================
   Bits     Field     Meaning
   =======  ========  ======================================================
   31:30    kind      0 empty slot, 1 HEVC context bin, 2 bypass bin, 3 AV1 symbol
   29       last      last bin or symbol of the candidate
   28:16    --        ignored
   15:12    value     AV1 symbol value (0 to 15); bit 12 is the bin of a HEVC bin; bits 15:13 of an HEVC bin are ignored
   11:10    --        ignored
   9:0      context   HEVC context (10 bits); an AV1 context uses bits 8:0, bit 9 is ignored
   =======  ========  ======================================================

A bypass bin's value and context are ignored.

An empty slot is ignored whole, including its last bit. A candidate is the
sequence of a lane's non-empty descriptors up to and including one with
last set. Mode decision may interleave candidates of different lanes
freely, and a candidate may mix HEVC bins, bypass bins and AV1 symbols.

2.2 Flow control
----------------

desc_ready is high when a beat can be taken into the dispatch register. The
dispatch register then writes each lane's non-empty slots into that lane's
8-entry descriptor FIFO, up to two descriptors a lane in one cycle.
desc_lane_ready[l] high guarantees that a beat taken in that cycle is
written into lane l's FIFO in the next cycle. It is computed a cycle ahead
and errs on the safe side, so a beat with slots for a lane whose
desc_lane_ready is low may still be written at once. Such a beat is always
taken; if the lane has no room, the beat stays in the dispatch register,
with desc_ready low, until it has. Mode decision can therefore keep other
lanes busy by leaving the slots of a stalled lane empty, and it balances
its candidates over the lanes by choosing their slots.

desc_ready is low during reset, until the first complete state load after
reset, after a failed load until a complete one, and while a state load is
being taken (section 4).

2.3 Dispatch latency
--------------------

A descriptor taken in cycle t, into an empty FIFO of a lane with an empty
pipeline, issues in cycle t+3 when it needs no bank or gets its bank at
once, and when, if it is a last descriptor, the end token is free.

3 Result stream
===============

3.1 Result format
-----------------

Each candidate gives one result word.

.. table:: Result fields

   =======  ==========  ======================================================
   Bits     Field       Meaning
   =======  ==========  ======================================================
   31:0     cost        rate of the candidate in bits, Q17.15, saturating
   34:32    lane        lane that costed the candidate
   42:35    sequence    per-lane candidate number, 0 for the first after reset, wraps at 256
   43       overflow    the candidate touched more than 64 contexts
   44       saturated   the cost reached 2^32 - 1, exactly or by clamping, and was held there
   45       range       an AV1 symbol value was not below its alphabet size
   61:46    count       non-empty descriptors of the candidate, the last one included, saturating at 65,535
   63:62    --          0
   =======  ==========  ======================================================

The count field is given as of release 1.1; release 1.0 returns 0 in bits
61:46. Every HEVC context bin, bypass bin and AV1 symbol of the candidate
counts once, whether or not it sets the overflow, saturated or range flag,
and empty slots never count. A candidate of more than 65,535 descriptors
returns 65,535. A core reset discards a candidate in progress, so the next
candidate counts from zero.

3.2 Order and latency
---------------------

The results of one lane leave in candidate order. Between lanes, results
leave in the order in which the lanes issued their candidates' last
descriptors. At most one last descriptor issues in a cycle, so results never
compete for the output. With res_ready high, res_valid rises exactly 6
cycles after the cycle in which the last descriptor issued. Measured at the
ports, a last descriptor sent into an empty FIFO gives res_valid 9 cycles
after the beat that carried it was taken (3 cycles of dispatch latency and
6 of pipeline).

The output buffer holds 8 results, and the res_data register one more.
While res_ready is low, lanes go on
costing until a lane reaches a last descriptor for which no buffer entry is
free; that lane then waits, and the other lanes wait at their own last
descriptors.

4 State load
============

4.1 Load format
---------------

A state load is 576 beats, the last one marked by load_last. The base
state of the twelve banks is replaced as below.

.. table:: State-load beats

   ==========  =========================================================
   Beats       Contents
   ==========  =========================================================
   0 to 511    AV1 bank (beat mod 8), word (beat / 8): the whole 256-bit beat
   512 to 575  word (beat - 512) of every HEVC bank: bank k from bits 32k+27:32k
   ==========  =========================================================

The AV1 word holds one context's CDF, as below, in inverse form:
icdf[i] = 32768 - cdf[i], where cdf is the ascending array of section 8.2.6
of the AV1 Bitstream and Decoding Process Specification.

.. table:: AV1 context word

   ==========  ==========  ====================================================
   Bits        Field       Meaning
   ==========  ==========  ====================================================
   15i+14:15i  icdf[i]     inverse CDF entry i, for i = 0 to 14
   230:225     count       adaptation counter, 0 to 32
   234:231     symbols-1   alphabet size N minus 1
   255:235     --          kept, not used
   ==========  ==========  ====================================================

Entries icdf[N-1] to icdf[14] should be loaded as 0. An HEVC word holds four
7-bit context states: state f in bits 7f+6:7f, with pStateIdx in bits 6:1
and valMps in bit 0 of the state.

Contexts map to banks as below.

.. table:: Context to bank mapping

   ========  ============  ===========  ============
   Standard  Bank          Word         Field
   ========  ============  ===========  ============
   AV1       context 2:0   context 8:3  --
   HEVC      context 1:0   context 9:4  context 3:2
   ========  ============  ===========  ============

4.2 Load handshake
------------------

A load is taken only while the block is idle. The block is idle when the
dispatch register and every descriptor FIFO are empty, no lane pipeline
holds a descriptor, and no lane has an open candidate (one whose first
descriptor has been taken and whose last descriptor has not yet issued).
A load that waits during a gap inside a candidate therefore waits until
that candidate has ended. Mode decision must finish every candidate it has
started and pause between superblocks, which bounds the wait.

The load handshake runs through registers only, so neither port's path
crosses the block in one cycle:

1. load_valid is registered. When the registered load_valid is high and the
   block is idle, desc_ready goes low in the next cycle.
2. With desc_ready low, idle is checked again. If a beat with a non-empty
   slot was taken in the cycle before desc_ready fell, the block is no
   longer idle: desc_ready is
   restored and step 1 is tried again. Otherwise load_ready goes high.
3. Beats are taken until the beat with load_last. load_ready then falls in
   the next cycle, and desc_ready rises in the cycle after, if the load was
   complete.

So when load_valid and a descriptor beat meet, the load wins: every
descriptor taken after desc_ready falls waits for the new state, and no
descriptor is costed from a mix of states. Every candidate is costed wholly
from the state loaded before its first descriptor was taken.

4.3 Load errors
---------------

A load ends at the beat that carries load_last. If that is not beat 575,
the load is short; beats after beat 575 of a load without load_last are
discarded, and the load is long. Either sets its error bit in ERRORS,
leaves the banks marked unloaded, and keeps desc_ready low until a
complete load has ended. Beats of a failed load may already have replaced
bank words.

5 Costing rules
===============

5.1 Bins and symbols
--------------------

Every non-empty descriptor adds its cost to its candidate's rate. A
candidate's rate starts at 0 and saturates at 2^32 - 1. A rate that
reached 2^32 - 1, exactly or by clamping, sets the saturated flag.

- A bypass bin costs exactly 1.0 (32768).
- An HEVC context bin with state (pStateIdx, valMps) and bin b costs
  HEVC_COST[2 pStateIdx + (b xor valMps)] from a 128-entry table, and then
  its context adapts by the state transition of ITU-T H.265, section
  9.3.4.3.2.2.
- An AV1 symbol s in a context with alphabet size N costs the base-2
  logarithm of the inverse of its probability interval, as below, and
  then its CDF adapts by the update of the AV1 specification, section
  8.2.6 (symbol decoding process).

HEVC_COST holds, for each state, round(2^15 log2(1/(1 - p))) at even
entries and round(2^15 log2(1/p)) at odd entries, with p = 0.5 a^pStateIdx
and a = (0.01875/0.5)^(1/63), the LPS probability model on which the
standard's state machine is built (ITU-T H.265, section 9.3.4.3.2).

The AV1 interval of symbol s is w = fl - fh, with fl = 32768 for s = 0 and
icdf[s-1] otherwise, and fh = 0 for s = 15 and icdf[s] otherwise. w is taken
as 1 when it is below 1. With p the position of the leading one of w
(2^p <= w < 2^(p+1)) and m the eight bits below the leading one (zeros
filled in below bit 0), the cost is (15 - p) 2^15 - LOG2_TABLE[m], where
LOG2_TABLE[m] = round(2^15 log2(1 + m/256)). A zero-width symbol therefore
costs exactly 15.0 bits (491520).

The AV1 update, for a symbol s with counter c and alphabet size N, uses
rate = 3 + (c > 15) + (c > 31) + min(floor(log2 N), 2). For i = 0 to N-2,
icdf[i] grows by (32768 - icdf[i]) >> rate when i < s, and otherwise
shrinks by icdf[i] >> rate. The counter then grows by one while it is
below 32. A symbol with s >= N sets the range flag and is costed and
adapted by the same formulas.

5.2 Adapted state and candidate scope
-------------------------------------

Each lane keeps the contexts that its current candidate has touched, up to
64 of them (HEVC and AV1 contexts together; bypass bins touch none). The
first bin or symbol of a context in a candidate is costed from the base
state. Every later one is costed from the state left by the one before it
in the same candidate. When a candidate ends, its adapted states are
dropped, so the next candidate starts again from the base state. A 65th
context and every further new context in the candidate are costed from
their base state and never adapted, and the overflow flag is set.

6 APB registers
===============

6.1 Access
----------

paddr[1:0] are ignored. A read or write of ID or of an unmapped address ends
in the first access cycle; an unmapped one ends with pslverr and writes
nothing. Every other register lies in the core clock domain and is reached
by a handshake, so the access phase lasts several pclk cycles. Writes to
read-only registers are ignored without error.

.. table:: Register map

   =======  ==================  ====  ==============================================
   Offset   Name                Type  Contents
   =======  ==================  ====  ==============================================
   0x000    ID                  RO    0x444B0002 + 0x100 LANES (0x444B0402) as of release 1.1; 0x444B0401 in release 1.0
   0x004    CONTROL             RW    bit 0 COUNT_EN (reset 1); bit 1 CLEAR, write 1 to clear every counter, reads 0
   0x008    STATUS              RO    bit 0 LOADED, bit 1 IDLE, bit 2 LOADING, bit 3 LOAD_WAITING
   0x00C    ERRORS              W1C   bit 0 LOAD_SHORT, bit 1 LOAD_LONG, bit 2 OVERFLOW, bit 3 SATURATED, bit 4 RANGE
   0x010    SYMBOLS             RO    bins and symbols issued
   0x014    CANDIDATES          RO    results taken at the result port
   0x018    BANK_CONFLICTS      RO    lane-cycles lost waiting for a base bank
   0x01C    OVERLAY_CONFLICTS   RO    lane-cycles lost to an overlay read against a write
   0x020    LOAD_WAIT           RO    cycles with load_valid high and load_ready low
   0x024    LOADS               RO    complete state loads
   =======  ==================  ====  ==============================================

Bits not listed read 0, and writes to them are ignored.

The counters are 32 bits, count only while COUNT_EN is set, and wrap. ERRORS
bits 2 to 4 are set when a result with that flag is taken at the result
port. LOADED is set by a complete load and cleared by a failed one and by a
core reset. LOADING is high while load_ready is high, and LOAD_WAITING while
the registered load_valid is high and load_ready is low.

6.2 Core reset seen by APB
--------------------------

A core reset sets a flag in the core domain that stays set after the reset
has ended, until the APB side has seen it and cleared it. An access to a
core-domain register that is pending while the flag is set, or that starts
while it is set, ends with pslverr (a write is then dropped, a read returns
0). An access that the core acknowledged before its reset took effect
completes normally. The APB side clears the flag when no access is pending. An access after
the clear completes normally. The clear takes a few pclk cycles after the
core reset has ended, so an access started right after a core reset may
still end with pslverr and should be retried. rst_n must be held low for at least 16 clk
cycles.

7 Resets
========

Each reset acts on its own clock domain through a two-stage synchronizer,
so its effect starts and ends two cycles of that clock after the pin
changes.

.. table:: Reset behaviour by domain

   ===========  ==================================================================================
   Reset        Effect
   ===========  ==================================================================================
   rst_n        Flushes the dispatch register, the FIFOs, the lanes, the output buffer and the load;
                marks the banks unloaded; clears counters, ERRORS and CONTROL to reset values;
                sequence numbers restart at 0. desc_ready, load_ready and res_valid are low.
                The APB side is not reset: see 6.2.
   presetn      Resets the APB side and ends any register handshake in progress. Core traffic goes on.
                pready and pslverr are low. An access whose setup cycle falls inside the APB reset
                is taken as set up in its first access cycle out of reset: an ID or unmapped access
                completes one cycle later, a core-register access after its handshake.
   ===========  ==================================================================================

A beat taken in the two cycles after rst_n falls is discarded by the reset.
After rst_n rises, no descriptor is taken until a complete state load has
ended, and a state load offered in the first cycle after the reset is taken
once the handshake of 4.2 has run.

8 Where requests meet
=====================

The outcome of every case in which two requests meet on one resource is
given below.

.. table:: Outcomes of meeting requests

   ==========================================  ===============================================================================
   Case                                        Outcome
   ==========================================  ===============================================================================
   Two lanes need one base bank in one cycle   Round-robin per bank; the pointer moves past the granted lane on every grant.
                                               The others hold their descriptor; counted in BANK_CONFLICTS.
   Overlay read against write in one lane      The write goes first when it must; the descriptor waits; counted in OVERLAY_CONFLICTS.
                                               Results are not changed, only delayed.
   Two lanes at a last descriptor              One end token; round-robin among lanes that want it. A lane keeps the token until it
                                               issues, and no other token is granted meanwhile.
   Load against descriptors                    The load wins (4.2). Order within a beat is free; every candidate sees one state.
   desc_valid and load_valid in one cycle      The descriptor beat is taken if desc_ready is high; the load then waits for idle.
   APB access against core reset               pslverr (6.2).
   APB reset during a handshake                The access is abandoned; the core side completes a write that it has already taken.
   ==========================================  ===============================================================================

9 Scan
======

In shift mode (scan_en high) the tester drives clk and pclk from one
100 MHz source, rising together and in phase, and holds rst_n and presetn
high. Every clock gate is open. The 12 chains run from scan_in[k] to scan_out[k]. Chains are
stitched after synthesis; in the RTL, scan_out is tied to 0.
