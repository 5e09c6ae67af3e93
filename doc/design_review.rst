.. ==========================================================================
.. design_review.rst
.. Findings of the architecture review and their coverage
.. ==========================================================================

==============================
drawknife: design review
==============================

1 Scope
=======

The architecture plan was reviewed by reading it against the requirements,
working concrete cases through it: ordinary operation, limits, errors, mode
changes and the timing and area budgets. A second reading of the plan added
three cases (R2-1 to R2-3), and a third reading, of the implementation at
its first signed-off layout, added six (R3-1 to R3-6). A fourth reading, of
the release 1.1 change (the candidate count, made as a functional ECO on
release 1.0's routed database), added seven (EC-1 to EC-4 and R4-1 to
R4-3). The sign-off of the first ECO layout (run 012) and the ECO runs
after it added three more on the ECO's method (EC-5 to EC-7). A reading of
the 1.6 GHz grade's plan against the requirements, the plan and release
1.1's records added six (GR-1 to GR-6), run 015 two (GR-7 and GR-8), and a
reading of the specification's section on the grade against the
requirements alone added fourteen (R5-1 to R5-14). A reading of the grade's
bank field for its fourth layout attempt, against the requirements, the
plan, run 015's record, the crossbar, lane, loader and top RTL, the grid
scripts and the macro and technology LEFs, added six (BF-1 to BF-6). A
reading of release 1.2's plan (memory clock gates) against the plan's
earlier sections, release 1.2's limits, the memory wrappers, clock gate,
arbiter, lane and top RTL, the memory and clock-gate views, the grade's
flow and its equivalence job added five (LP-1 to LP-5). Every
finding is listed below with its failing case, its severity, the fix now in
the specification, and the testbench run or layout run that covers it, or,
where that result is not known yet, what will decide it. Testbench runs are
named by their plusargs (``+test=NAME``); layout runs by their record in
runs/.

2 Findings
==========

The table below lists the findings of every reading and of the ECO runs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A context forwarded from the window at issue is evicted and written
       before the symbol reaches X, so the symbol is costed from a stale
       word (A B C D A, A B C D E A); an HEVC read in I misses the update
       of the bin before it.
     - serious
     - The source is chosen in R against the window as it will stand in
       X, the eviction register stays forwardable until its write, a
       context in EV is never read, and the HEVC state is read in X by
       the tag index (specification 3.3, 3.4).
     - run ``reuse``: reuse distances 1 to 8 and 63, four first touches
       then a revisit, AV1 and HEVC, on every lane
   * - DR-2
     - With rotations beyond the window every symbol needs one overlay
       read and one write, which one port gives at 0.5 per lane per cycle.
     - serious
     - The port limit stays (one overlay per lane is required). The window
       holds UR, W = 4 write-back entries and EV, sized from the model's
       reuse distances; overlay conflicts are counted apart from bank
       conflicts.
     - runs ``workload`` (FIGURE throughput), ``rotation`` (FIGURE
       rotation_rate), ``conflicts`` (OVERLAY_CONFLICTS)
   * - DR-3
     - Short candidates on all lanes give more results than the merge can
       pass, and latency grows to 13 to 21 cycles.
     - serious
     - A last descriptor issues only with the one end token, granted while
       the output buffer has a free entry; res_valid follows the last
       issue by 6 cycles (specification 3.5).
     - run ``latency`` (FIGURE result_latency)
   * - DR-4
     - A candidate starting with the previous candidate's last context
       forwards the previous candidate's adapted state.
     - serious
     - Every descriptor and window entry carries a candidate parity bit,
       and a match needs it; a finished candidate's entries are dropped.
     - run ``reuse`` (backtoback case: last one, two and three contexts
       repeated)
   * - DR-5
     - A load taken while descriptors are still in the dispatch register
       or FIFOs mixes old and new words; with lanes offset the load waits
       forever.
     - serious
     - Idle counts the dispatch register, FIFOs, pipelines and open
       candidates; the load wins ties; mode decision must pause between
       superblocks; LOAD_WAIT reports the wait.
     - run ``loads`` (ties in the same and the next cycle, load during
       continuous traffic)
   * - DR-6
     - Valid bits behind a clock gate miss the synchronous reset and stay
       set after it.
     - serious
     - Valid bits of the tag array, the window and the update register run
       on the lane's ungated clock.
     - run ``core_reset`` (reset mid-candidate, then a load and the same
       contexts); the four-state reset run ``make check-reset``
   * - DR-7
     - An adapted CDF reaches a zero-width interval, which has no leading
       one to normalize.
     - serious
     - The interval is clamped to 1, so the symbol costs 15.0 bits, in the
       specification and the model.
     - run ``limits`` (loaded zero-width symbol; 400 updates toward symbol
       0, then symbol 1)
   * - DR-8
     - About 1,024 crossbar wires cross each 15 um channel between the bank
       rows, more than its tracks.
     - serious
     - 25 um channels, with M5 and M7 over the AV1 field kept for the
       crossbar and the straps there at a wide pitch.
     - global-route congestion map of the first floorplan: no overflow,
       worst spot at the inner columns' pin edges, not in the channels
       (runs/002-first-placement.rst)
   * - DR-9
     - LANES at 5 has no overlay site; at 2 or 3 the throughput goal is out
       of reach.
     - minor
     - The build starts at LANES = 4; a change of LANES restates the floorplan
       and the goal before RTL freeze.
     - first synthesis count, 63,592 cells, and LANES kept at 4
       (runs/001-first-synthesis.rst)
   * - DR-10
     - The locked cells figure of 160,000 lets synthesis hold 240,000 cells.
     - minor
     - No change: it is a ceiling. The planned size of about 80,000 placed
       cells is tracked in every run record.
     - cell counts in runs/
   * - DR-11
     - The request and grant round trip from a far lane nears 600 ps.
     - minor
     - Bank arbiters at the centre of the bank field; each lane's issue
       logic at the edge of its band nearest to them; the tag compare moved
       a stage earlier (D), so the request starts from a register.
     - worst request-to-grant path of the first placed timing, +19.7 ps
       (runs/002-first-placement.rst)
   * - DR-12
     - A core reset shorter than a pclk period can be missed by a pending
       APB access, which then ends normally.
     - minor
     - A sticky core-reset flag, set in reset and cleared by the APB side;
       rst_n low for at least 16 cycles.
     - run ``core_reset`` (4-cycle reset during an access to a core
       register)
   * - DR-13
     - Issue cannot be seen at the ports, so the latency figure cannot be
       measured as defined.
     - minor
     - The dispatch latency is stated: a descriptor taken in cycle t issues
       in t+3 from an empty FIFO (interface 2.3).
     - run ``latency``
   * - DR-14
     - The inside port budgets left out the uncertainty, and the state-load
       port was missing.
     - minor
     - Budgets of 360, 390 and 290 ps inside for descriptors, results and
       state load; the load beat is registered at the south edge.
     - port paths of the first placed timing, +21.5 ps in and +66.7 ps out
       (runs/002-first-placement.rst); port budgets in every sign-off run
   * - R2-1
     - A load waiting during a gap inside a candidate is taken once the
       pipelines drain, and the rest of the candidate is costed from the
       new state.
     - serious
     - A lane counts as busy from its candidate's first descriptor until
       the last one issues (interface 4.2).
     - run ``loads`` (gap case: load offered for 30 cycles inside a
       candidate)
   * - R2-2
     - Separate round-robin pointers for the bank and the end token can
       hand two lanes' last first-touch symbols one resource each, forever.
     - serious
     - The end token is kept until its last descriptor issues and no other
       is granted meanwhile; bank pointers move on every grant, so the
       holder gets its bank within LANES cycles.
     - run ``conflicts`` (deadlock case in four pointer phases)
   * - R2-3
     - Dropping desc_ready in the cycle load_valid rises is a path from a
       south input to a west output that needs 690 ps of a 680 ps cycle.
     - serious
     - load_valid is registered, desc_ready is registered and dropped
       first, idle is checked again before load_ready rises, and the
       handshake restarts if a beat slipped in (interface 4.2).
     - run ``loads`` (ties); placed timing has no port-to-port path
   * - R3-1
     - In shift the constraints bounded clk to pclk by 680 ps without
       clock latency and took hold between them as false, so the one chain
       hop from pclk flops through the lockup latch into clk flops, the
       path the latch exists for, was never timed with real latencies.
     - moderate
     - The tester drives both clocks in phase in shift (specification 7),
       so the shift constraints give them one waveform and no path
       exception; the resets are held released by case analysis. The
       pclk-to-clk synchronizer inputs then missed hold by up to 145 ps
       and are repaired in the layout.
     - sign-off run 008, shift mode at SS and FF (hop path excerpt in
       runs/008-head-signoff.rst)
   * - R3-2
     - CI's routed-layout check passed when routing.rpt lacked its counts
       or scenes.rpt had no rows.
     - moderate
     - The check needs each count line once and one parsed row for every
       mode at every corner of the flow.
     - test-route, seen to fail on cut and empty reports
   * - R3-3
     - The throughput figure came from a workload rebalanced with every
       future candidate known, which mode decision cannot do.
     - moderate
     - Lanes are chosen at send time from what has been sent and answered,
       and the figure is the sustained rate while every lane has work
       (specification 9.2); the vectors' own split is printed beside it,
       and the whole-pass rates are given as well.
     - run ``workload`` (FIGURE throughput and throughput_own_split)
   * - R3-4
     - Two surviving mutants were named nowhere: the overlay chip-enable
       stuck at 1 and the EV parity compare in X.
     - minor
     - Both are named with their reasons in the specification's
       verification section, and assertions in the lane check the
       invariants that make them unobservable; the design is unchanged.
     - every bench run (assertions), mutants check
   * - R3-5
     - The README's layout picture showed routing over the cells and cut
       macro names.
     - minor
     - The picture now shows cells coloured by unit with a key and macros
       named by role, without routing; the routed picture stays in the
       specification's floorplan section.
     - make layout_figure on the run-008 layout
   * - R3-6
     - The passing run's record gave no worst paths, so nothing said what
       limits setup and hold.
     - minor
     - runs/worst_paths.py writes the five worst setup paths at SS and
       hold paths at FF of each mode from the sign-off's reports, and the
       records say what sets each slack.
     - records of runs 007 and 008
   * - EC-1
     - Stitching the new flops into the nearest chain would put the 128
       output-buffer flops into the one or two chains at the west edge:
       they grow by 64 to 128 flops against 1,225, a chain with an odd
       number of new links inverts, and a new clk flop near the APB block
       could land in chain 0's pclk segment ahead of the lockup latch.
     - serious
     - The new flops are shared among the chains by count and stitched
       only at the tail of each chain's clk segment, so every chain ends
       at 1,247 or 1,248 flops. New lengths and polarities are given in
       the integration notes (6.1).
     - placed-design check (make count-check, in CI) and scan shift
       simulation (make count-check-scan) on the ECO layout
   * - EC-2
     - The nearest clock leaf can be a gated clock. A running count on
       stage A's gate misses its clear after a one-descriptor candidate
       (a three-symbol candidate reads 3, and so does a one-symbol
       candidate after it), and a core reset during a stall never
       clears it.
     - serious
     - Each new flop joins a leaf buffer of the clock that the patched
       synthesized netlist gives it: the free clk for the running count
       and the buffer's count array, the lane's result gate for the
       captured count.
     - equivalence proof of the ECO netlist; bench cases of a one-symbol
       candidate after a longer one and of a reset during a stall
   * - EC-3
     - entry is a packed [7:0][45:0] named by flat index; widened to 62
       bits, 322 of its 368 flops would change meaning under the same
       names.
     - serious
     - The count is a separate array (entry_count) beside entry and
       separate signals in the lane, so every 1.0 register keeps its
       name and bit.
     - frozen check within the ECO's goals; equivalence proof
   * - EC-4
     - res_data[63:46] already exist as scan-linked flops holding 0;
       adding 16 new ones and removing the old would cut the chains in 16
       places.
     - minor
     - The D inputs of the existing res_data[61:46] flops are
       reconnected, so the change adds 256 flops.
     - scan shift simulation; output timing of the result port
   * - R4-1
     - 1.0's ECO stage aimed at +10 ps and read +10.8 ps, while sign-off
       read +3.2 ps on the same layout, so a flow target does not carry
       into sign-off.
     - serious
     - The difference was measured endpoint by endpoint on 1.0's worst
       paths, and the ECO's setup and hold targets are derived from it
       (record 010-flow-against-signoff).
     - sign-off timing of release 1.0 and of the ECO layout
   * - R4-2
     - 1.0's Liberty models carry no derate, so their clock-to-output arcs
       read about 5% better than sign-off.
     - minor
     - Release 1.1's models are written with the sign-off's derates in
       force, one session a corner, and read back once.
     - make count-views; record 010-views
   * - R4-3
     - 14 of the 23 lost lane-cycles in the measured throughput window
       had no stated cause.
     - minor
     - Each lost lane-cycle is classified from the bench's trace, on
       release 1.0 and on release 1.1.
     - run ``workload``; record 010-lost-cycles
   * - EC-5
     - New flops joined the nearest 1.0 scan_en nets up to 32 loads each,
       and 29 of them landed on a net that a 1.0 repair inverter (INVx1)
       drove for 4 flops: 33 scan-enable pins read 546 ps of slew at SS
       against 320 (run 012). The flow did not see it, since both modes
       hold scan_en by case analysis.
     - serious
     - A net takes new flops only while its loads stay under the most
       that a 1.0 scan_en net with the same driver cell carries, and the
       ECO's timing round times every scan_en net with scan_en free on
       the extracted layout and moves the new flops off any net over
       280 ps. The ECO stage reports every pin over its limit with
       scan_en free.
     - make test-count-route (checks/scan_enable.awk, in CI); sign-off
       electrical of the ECO layout
   * - EC-6
     - New flops and new leaves on the clock tree clock the 1.0
       registers behind the same buffers later: u_token.token_held[0]'s
       scan link lost 7.9 ps and read +7.7 ps of hold at FF, under 1.0's
       +8.4 ps (run 012).
     - serious
     - After the route, every 1.0 end whose hold slack the change made
       smaller and which lies under 1.0's worst plus 2 ps has its data
       net freed for a hold repair up to that mark; all other 1.0 nets
       and cells stay held.
     - timing round report of make count-eco; sign-off slack of the ECO
       layout
   * - EC-7
     - The ECO's setup repair stopped short of its target on the new
       logic in some runs (+5.8 and +9.4 ps in the flow after the route,
       against +18.7 and +20.7 in others with the same placement). Two
       runs that differed only in whether every net was estimated from
       the placement before the repair (else 1.0's unchanged nets carry
       1.0's extraction and the new nets estimates) read +20.7 and +9.4
       ps.
     - minor
     - Every net is estimated from the placement before the repair, and
       the timing round swaps the new cells on late new paths to their
       SLVT cells and repairs again where the new logic still reads
       under the target.
     - timing round report of make count-eco; sign-off slack of the ECO
       layout
   * - GR-1
     - The grade's plan named only the bank read and the update loop.
       Release 1.1's sign-off also reads x_follow into lane 3's update
       register at +21.6 ps (-33.4 ps at 625 ps), worse than the loop,
       x_rate, x_below and x_source into the update register at +23.2
       to +24.2 ps, i_index into lane 3's overlay address at +24.6 ps and
       taken_held into the CANDIDATES counter at +26.5 ps; 1,019
       endpoints read under 55 ps.
     - serious
     - Specification 13.2 lists every sign-off endpoint class of release
       1.1 under 55 ps (62 classes in ten paths) with its means. The X
       and update registers of a lane share its region, and the loop
       check also holds the X-stage registers into the update register
       with no exception and positive slack.
     - sign-off slack of the grade's layout; make fast-check-loop
   * - GR-2
     - With 370, 270 and 300 ps kept outside, 235, 335 and 305 ps remain
       inside after uncertainty. load_data[255] into the loader's write
       register reads +17.4 ps in release 1.1 (-37.6 ps at 625 ps),
       load_valid into the loader's clock-gate enable +22.5 ps and
       res_ready into the result register +20.6 ps.
     - serious
     - The budgets are kept. The loader's write, phase and count
       registers and the result merge's registers stand at their pins
       (specification 13.4); an enable path that placement cannot close
       is restructured within its cycle, with every port's cycle
       behaviour kept.
     - sign-off slack of the grade on the port paths; the testbench,
       cycle for cycle, on RTL and netlists
   * - GR-3
     - constraints/func.sdc creates clk at 680 ps and bounds the APB
       handshake and both reset pins to 680 ps as one clk period.
       Releases 1.0 and 1.1 read it, so it cannot change, and read by
       the grade its clock and bounds disagree with 625 ps.
     - serious
     - The grade has its own constraints/fast_func.sdc and design
       description (fast/design.json) with clk at 625 ps, the
       reset-pin and pclk-to-clk bounds at 625 ps, one clk period, and
       the clk-to-pclk bound at 450 ps (specification 7).
     - sign-off crossings, exceptions and slack of drawknife_fast
   * - GR-4
     - The limits hold only the die area, which a 250.0 x 187.3 um die
       also meets, and the placed-design check holds pin sides, not pin
       shapes or order, so a re-placed grade could move its pins.
     - serious
     - The grade's pins are placed from release 1.1's routed database
       (fast/pins.tcl), and the grade's configuration has a [frozen]
       table that starts from release 1.1's routed database with keep
       pins, pin_order and outline only.
     - sign-off frozen check of drawknife_fast
   * - GR-5
     - The integration notes give the block 2.43 of the 3 points of
       static drop. Release 1.1 reads 2.44%, and its 94.0 mW of cell
       power scales to about 102 mW at 625 ps, so the drop rises to
       about 2.62% and the chip's share no longer fits.
     - serious
     - The grade's limits hold the drop at 2.44% per rail, and the grid
       is made denser where the drop is worst (specification 13.7).
     - sign-off ir of drawknife_fast
   * - GR-6
     - Minor findings of the grade's plan. The chains are stitched anew,
       so their order, lengths and polarity differ from release 1.1's.
       The core was sized for release 1.0's cells at 66%, and a grade
       with more cell area starts fuller in the same outline. CI already
       takes about 31 minutes, and a third flow through routing adds to
       it. The plan's first draft gave the bank read as +3.2 ps, release
       1.0's figure, where release 1.1 reads +3.4 ps.
     - minor
     - The grade's integration notes carry its own chain table; its
       placed-design check states its own utilization; CI runs the
       layouts side by side; specification 13.2 takes release 1.1's
       figures from run 014.
     - make fast-check-scan; make fast-check; CI's time in the README
   * - GR-7
     - Run 015: with each lane held in its band beside its overlay, every
       lane's reads of all twelve banks leave the middle band through its
       three passages, and the global route overflows by 1,365 to 2,433
       gcell edges; the repair on those routes ends 416 to 527 ps short.
     - serious
     - In run 015 no region steered the grade's placement, and each
       lane's planned box was kept and measured (specification 13.3).
       The fourth attempt forms each lane's read data in the bank
       channels by crossbar slices, so the lanes' regions beside their
       overlays no longer draw every read through the passages, and each
       region reaches into the middle band beside its channel's mouth
       (specification 13.4, BF-3). Held there in run 016, the lanes cost
       101 to 299 ps, so only the slices are held, and the target of lanes
       beside their overlays stays open in tb/pending.
     - make fast-check-lanes (fails, listed: 69 to 83% of each lane's
       registers in its half band in run 016, 48 to 50% in run 015); run
       015 trials E, l and bcd25g; run 016 trials a, b and c
   * - GR-8
     - Run 015: with the bank channels held to 25% fill, the global
       route's repair ends 10 ps short, but the routed layout reads
       -58.0 ps and the router leaves 29 to 116 faults on M6 over the
       middle banks, where the crossbar and loader cells pushed out of
       the channels wire across the banks.
     - serious
     - None in run 015, whose record names two next steps, thinner
       supply straps over the banks within the 2.44% drop and the
       crossbar's muxes kept beside the bank pins. Bank pins turned to
       face the centre passage (trial p15) did not route. The fourth
       attempt takes both steps. Crossbar slices keep each read in its
       channel, so no read bit crosses a bank, and M6 over the twelve
       large macros is thinned to macro_m6_pairs pairs within the 2.44%
       drop (specification 13.4, BF-1). Run 016's layout routes with no
       fault and meets 625 ps in the flow's extraction.
     - route stage of make fast-route (passes in run 016); run 015
       section 4; run 016 section 4 and its sign-off
   * - R5-1
     - The X-stage source and rate registers end the bank read (-51.6 ps
       at 625 ps) and start the X-stage paths into the update register
       (-33.4 ps), and the plan placed them both beside the crossbar and
       beside the update register. The macros' 15 ps lead is release
       1.1's method and gains nothing new.
     - serious
     - The X-stage registers are lane registers and stand in the lane's
       region with the update register; the crossbar's last levels stand
       at the band's inner edge (specification 13.4). The lead is not
       counted as a gain.
     - placed and routed timing of both classes from one grade layout
       (runs/ of the grade)
   * - R5-2
     - Moving the loader's write register to the south pins lengthens
       its path into the AV1 banks, and moving the result registers to
       the west edge lengthens the paths from the east lanes.
     - serious
     - Such registers are moved toward their pins only where the placed
       timing shows margin on their inner side (specification 13.3).
     - placed timing of the loader-to-bank and lane-to-merge paths
   * - R5-3
     - Chains stitched anew by place could mix clk and pclk flops
       without lockup latches and fail shift hold at FF.
     - serious
     - Release 1.0's stitcher is reused: it orders each chain, puts a
       lockup latch where a chain passes from pclk to clk flops and keeps
       the chains within one flop of each other (specification 13.8).
     - shift-mode hold at FF in the sign-off; make fast-check-scan
   * - R5-4
     - The plan gave about 9,000 cells of SLVT headroom, where 35% of
       release 1.1's 80,864 placed cells less its 20.5% is about 11,700.
     - serious
     - Specification 13.2 gives the basis and the share is measured on
       every grade layout.
     - make fast-check-layout-figures
   * - R5-5
     - Sizing, SLVT, packed registers and the macros' lead all shorten
       min paths, and the plan had no hold plan.
     - serious
     - The macros' lead is the one skew given on purpose, and the flow
       repairs hold at FF in both modes after the tree and on global
       routes, as in release 1.0 (specification 13.5).
     - sign-off hold at FF, func and shift
   * - R5-6
     - Chains stitched anew shift out differently from release 1.1, so
       release 1.1's test patterns fail on the grade.
     - serious
     - The grade is a drop-in in functional mode, and test patterns are
       generated again from its chain table (specification 13.8).
     - make fast-check-scan against the grade's chain table
   * - R5-7
     - A denser grid changes the supply shapes, which the frozen check
       of signal pins may not compare; 2.44% is tighter than the 3% of
       the requirements.
     - minor
     - The 2.44% bound is the locked limit of the grade (design review
       GR-5) and is kept. Supply pins follow the grid and are reported
       in the grade's LEF; the frozen check's pins item is what the
       configuration holds.
     - sign-off ir and frozen of drawknife_fast
   * - R5-8
     - The plan gave no utilization figure, no region size and no region
       type.
     - serious
     - Specification 13.3 gives the regions' size (about 3,800 um2), that
       the placer closes them, and that they steer global placement only;
       the placed-design check states the utilization.
     - make fast-check
   * - R5-9
     - The APB handshake and reset-pin bounds and the reset trees'
       recovery and removal also lose 55 ps.
     - minor
     - They are timed by the sign-off at 625 ps like every other path;
       constraints/fast_func.sdc restates the bounds.
     - sign-off slack and crossings of drawknife_fast
   * - R5-10
     - Synthesis maps against plain flops, before the scan flops are
       swapped in, so its timing misses their setup and clock-to-output.
     - minor
     - Kept, as in release 1.0: the layout's repair times the scan flops,
       and the grade lets it size them.
     - placed timing of the grade
   * - R5-11
     - The ready signals seemed to have no budget.
     - minor
     - No change: the functional constraints give res_ready 270 ps,
       desc_ready and the lane-ready outputs 300 ps and load_ready 370 ps,
       as the interface's budgets.
     - sign-off slack on the port paths
   * - R5-12
     - fast/pins.tcl lists 697 pin shapes written from release 1.1's
       database instead of a pin script.
     - minor
     - Kept: release 1.0's pins follow the cells of its own placement, so
       its script would place them anew; the file is generated by
       fast/write_pins.tcl and the frozen check compares the result.
     - sign-off frozen of drawknife_fast
   * - R5-13
     - An RTL change or retiming would lose the equality with release
       1.1's RTL by identity.
     - minor
     - Synthesis keeps every register; an RTL change would be listed with
       its report and proved equal by the equivalence check (specification
       13.8).
     - sign-off equiv and rtl of drawknife_fast
   * - R5-14
     - The plan named no hand-off, views or measurements for the grade.
     - serious
     - Specification 13.9 lists them.
     - make signoff with drawknife_fast; runs/ of the grade
   * - BF-1
     - Removing M6 over the macros would cut their supply path, since
       the macros' M4 supply pins join only M5 and M5 reaches M7 and the
       mesh only through M6. Over bank 2 each of the 12 VDD straps on M5
       (0.12 um) would carry about 0.19 mA along up to 46.8 um at
       3.86 ohm/um and drop about 17 mV (2.46%) before the grid's own
       drop, and the west corner overlays about 52 mV (7.4%).
       Specification 8.4 also gave run 004's drop (6% over the core, 29%
       at the HEVC banks) to the wider pitch over the AV1 field. Run 004
       and its fix give it to a grid sparse everywhere, and the wider
       pitch was dropped in the change that made the whole grid dense,
       so it was never judged against the dense grid.
     - serious
     - M6 over the twelve large macros is thinned, not removed, to
       macro_m6_pairs pairs per macro joined to M5 and M7 (two pairs
       take about 3% of a macro's M6 tracks). The drop on the placed
       layout is compared with release 1.1's grid before any route
       (specification 13.4). Specification 8.4 gives the history of the
       wider pitch as run 004 and commit 7c20d95 record it.
     - make fast-ir-estimate, the thinned grid against release 1.1's on
       the same placed layout; sign-off ir of drawknife_fast at 2.44% on
       each rail. Run 016: three pairs leave 702 of 732 M6 tracks over a
       bank for 0.3 mV more of estimated drop; the HEVC banks' own
       denser straps bring their estimate from 14.72 to 12.40 mV, and
       the sign-off ir result is in run 016's record
   * - BF-2
     - With the lanes in the corners, a lower bank's word for a north
       lane runs 81 to 94 um up its channel, and lane 1's read of bank 1
       or 3 then runs about 140 to 147 um east to source registers
       beside overlay 1's pins. That is 230 to 250 um in all (73 to
       83 ps at 320 to 335 ps per mm), against the 78.6 ps in the nets
       of release 1.1's worst bank read. The slice's AND-OR, the lane's
       2:1 choice and the source select are no fewer cells than release
       1.1's eight. The class has 296 endpoints, each about 52 ps short
       at 625 ps.
     - serious
     - The X stage stands at the inner edge of each lane's region,
       between the two channel mouths, so lane 1's worst bank read is
       about 165 um and its overlay read about 85 um, with about 230 ps
       left for the overlay's wire (specification 13.4). The track
       budget gives each lane's longest bank-read wire against 27 ps.
       At 0.33 ps per um the 165 um read takes about 54 ps, so the cell
       and clock means of specification 13.2 must give the rest.
     - make fast-track-budget, each lane's bank-read wire against 27 ps;
       sign-off slack of the bank-read class on the grade's layout. Run
       016: the lanes' longest bank-read wires read 245 to 365 um with
       the X stages free (197 to 238 um with them held), all over the
       wire budget, and the bank reads still meet 625 ps on the routed
       layout in the sign-off (run 016)
   * - BF-3
     - Each lane's planned box is 3,800 to 3,860 um2. Run 015's kept
       layout holds 12,477 um2 of cells, 83.5% of them in the lanes, so
       about 2,600 um2 a lane, and with APB in the north boxes and the
       loader's registers in the south ones each box would end 69 to 71%
       full. Run 015 lowered the placement density to 0.62 because 0.72
       left the repaired global route 45.1 ps short (nc25, against
       ncd25's 12.9 ps), and at 0.62 a lane needs about 4,200 um2.
     - serious
     - Each lane's region is sized from its cell area at the chosen
       density and reaches into the middle band beside its channel's
       mouth (specification 13.4). The placed-design check reports each
       region's fill.
     - make fast-check-lanes, each region's fill and each lane's spread;
       the repaired global route's timing against ncd25's -12.9 ps. Run
       016: with the lanes held the repaired global route read -299.0 ps
       (placement -101 to -270 ps), so only the slices are held; the
       lanes' registers lie 69 to 83% in their half bands and make
       fast-check-lanes stays open in tb/pending
   * - BF-4
     - Each channel carries 940 read wires (bits 234:0 of each word are
       used). The loader's 256-bit write bus to the upper banks would
       bring the middle of a channel to about 1,250 wires against about
       1,345 free vertical tracks (93%).
     - minor
     - The write bus runs over the bank columns on M5 and M7, which carry
       no other signals there (specification 13.4).
     - make fast-track-budget at the channel middles. Run 016: 93 and 49
       nets at the channel middles against about 1,440 free tracks, so
       the write bus is not steered over the bank columns
   * - BF-5
     - Not every fault of run 015 lay over the middle banks. Trials nd
       and p15 faulted at the centre passage's south mouth and where bank
       5's lowest pins meet the south band, and every routed layout
       whose overflow was recorded had a global route without overflow.
       A track count before the run cannot rule router faults out.
     - minor
     - A clean detailed route stays the first gate of a routed trial,
       ahead of its timing, and each routed trial records its global
       route's timing beside its routed timing (specification 13.4).
     - the fault count of every routed trial in the run record. Run 016:
       every routed trial of the bank field routed with no fault
   * - BF-6
     - The equivalence check pairs registers by name (EC-3), so a
       crossbar restructured with its grant registers renamed or
       re-indexed could not be proved equal to release 1.1's RTL.
     - minor
     - The slices stand inside the crossbar instance, and the grant
       registers av1_select and hevc_select keep their names and indexes
       (specification 13.4).
     - make fast-equiv-rtl, the grade's synthesized netlist against
       release 1.1's RTL, with make fast-equiv against the grade's RTL.
       Run 016: both prove equivalence (exit 0). Run 017: on known
       faults the job refuted the loader's write word with bit 0
       dropped (exit 1, a difference at AV1 bank 0's wd_in[0], 101 s),
       and ended inconclusive after its 1,800 s budget (exit 2, which
       make fails) on a slice's select index turned and on bit 0 or
       bit 231 of bank 0 dropped from the west slice
   * - LP-1
     - The macro clock pin is 25 fF. An ICGx1 in the wrapper drives it
       with about 196 ps of delay and 385 ps of slew at SS, and the
       smallest gate that meets the 60 ps clock slew at TT, ICGx5, takes
       47 to 74 ps with 44 to 66 ps of enable setup at SS. With the macro
       pin at release 1.1's arrival, the enable must settle 36 to 86 ps
       earlier than ce_in did. The overlay's chip_enable waits on the
       window compares (+24.6 ps in release 1.1), so it would read about
       -10 to -60 ps. Moving the delay onto the macro clock instead
       breaks the bank read (+3.4 ps) and moves every macro input's hold
       by about 38 ps at FF, where the worst was +0.8 ps.
     - serious
     - ce_in keeps the exact chip_enable, and the gate opens on an early
       superset: the base bank's own enable (formed before arbitration),
       an overlay's i_av1_hit or ev_live. The gate is ICGx5, sized from
       the SS and TT views, and release 1.2's tree step hangs it from the
       register tree earlier by its delay, so the macro pin keeps its
       target (specification 14.2, 14.3).
     - the sign-off's slack of the gate enables at SS and of the macro
       inputs' hold at FF (make lp-gate-report), the clock-pin slew, and
       the power figure against the 70 mW goal. Run 018: the gate
       enables read +106.9 to +241.3 ps of setup at SS, the macro inputs
       +9.1 ps of hold at FF at worst (release 1.0: +0.8 ps), the macro
       clock pins 40.4 to 42.1 ps of slew at TT, and the block 60.79 mW
   * - LP-2
     - The equivalence job boxes the macros in the flat netlist and
       compares their pins. In the first cycle after reset no memory is
       enabled, so release 1.1's boxes see a clock edge and release
       1.2's do not, and all 16 boxes differ. Boxing the wrappers instead
       is not possible on the flat netlist, and where it is, it takes the
       only changed logic out of the proof.
     - serious
     - Three proofs: release 1.2's netlist against release 1.1's RTL with
       the wrapper change applied, macros boxed; each gated wrapper
       against the ungated one with the memory model inside both, the
       gate taken as an enable and its cover of chip_enable stated in the
       harness; and that cover at all 16 memories in every register state,
       kept as the wrapper assertion gate_covers_enable (specification
       14.5).
     - make lp-equiv-rtl, lp-equiv, lp-wrapper-proof, lp-enable-proof and
       lp-wrapper-sim, and the known faults lp_overlay_gate and
       lp_gate_drops_writes. Run 018: the first proof, the wrapper proofs
       (both widths, both ways round) and the enable proof (16 of 16)
       pass, and the wrapper simulation passes on three seeds. The overlay
       gate without ev_live fails the enable proof at the four overlays
       and fires the assertion in 10 of the bench's 12 tests; the wrapper
       gate that drops writes fails both 64x256 wrapper proofs and the
       wrapper simulation (8,129 mismatches). The sign-off plants both
       faults and sees each caught. The sign-off's own
       equivalence and RTL checks pass on release 1.2 as well
   * - LP-3
     - flow/cts.tcl hangs each macro clock pin from a buffer branch of the
       pin's old net, which behind an in-wrapper gate is the gate's
       output, so the gate would be bypassed or left on a tree of its
       own.
     - minor
     - Release 1.2 has its own tree step (lp/cts.tcl), which takes the
       gates off the clock net before the tree is built and hangs them
       after. flow/ is unchanged, so releases 1.0, 1.1 and 2.0 stay bit
       for bit.
     - the routed DEF and database SHA-256 of releases 1.0, 1.1 and 2.0
       against run 017's in the release run. Run 019: all
       three equal run 017's, with release 1.2 built beside them
   * - LP-4
     - The plan's first draft said that 70 mW held up to 1.7 times the
       estimated gated clock-pin power. By its own figures it holds up to
       about 2.2 times ((70 - 51.1) / 8.5).
     - minor
     - The plan gives 2.2 times.
     - the sign-off's power figure and its parts. Run 018: 60.79 mW, of
       which 32.49 mW is charged to the memories (20.4 mW stated)
   * - LP-5
     - The specification's rule that scan_en opens every clock gate does
       not hold for the 16 memory gates, whose test enable is tied low.
     - minor
     - Specification 7 and 14.2 name the 16 memory gates as the
       exception, with the reason.
     - the scan shift simulation through every chain (make
       lp-check-scan) and the sign-off's structure and clocks checks on
       release 1.2. Run 018: all 12
       chains shift (chain 0 true, 1 to 11 inverting), and the structure
       and clocks checks pass
