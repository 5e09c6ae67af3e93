.. ==========================================================================
.. runs.rst
.. Table of layout runs of drawknife
.. ==========================================================================

=====================
drawknife: run table
=====================

Every run that decided something is listed below, newest last, with its
record. Slacks are at SS in func mode (setup) and, once a clock tree exists,
at FF (hold), in ps. Overflow is the global route's total; DRC is the
router's violation count. Cells count placed standard cells without taps
and fill; area is the standard-cell area in um2.

.. table:: Runs

   ===  =======  ==============  ======  ======  ====  ========  ===  ======  ======  ============================
   Run  Commit   Stage reached   WNS     TNS     Hold  Overflow  DRC  Cells   Area    Record
   ===  =======  ==============  ======  ======  ====  ========  ===  ======  ======  ============================
   001  2d4c9fb  synthesis       --      --      --    --        --   63,592  10,618  001-first-synthesis.rst
   002  2d4c9fb  placement       -151.5  --      --    --        --   --      --      002-first-placement.rst
   003  2d4c9fb  global route    +12.0   0.0     -4.9  0         --   69,203  --      002-first-placement.rst
   004  78d024b  detailed route  +1.5    0.0     +4.1  0         0    78,368  --      004-first-signoff.rst
   005  78d024b  sign-off        -0.2    -0.5    +5.0  0         28   78,368  12,024  004-first-signoff.rst
   006  76768eb  sign-off        +13.3   0.0     +7.8  0         0    77,798  --      006-signoff-pass.rst
   007  3d3dace  sign-off        +14.4   0.0     +8.3  0         0    78,882  12,044  006-signoff-pass.rst
   008  d7b25d7  sign-off        +3.2    0.0     +8.4  0         0    79,739  12,110  008-head-signoff.rst
   009  5638d9c  release         +3.2    0.0     +8.4  0         0    79,739  12,110  009-release.rst
   010  897e391  sign-off slack  +3.2    0.0     +8.4  --        --   79,739  --      010-flow-against-signoff.rst
   011  e96d923  ECO, routed     +11.0   0.0     +8.3  --        0    80,916  --      011-count-eco.rst
   012  1749b5b  sign-off, 1.1   +3.4    0.0     +7.7  --        0    80,916  12,303  012-release-1.1.rst
   013  7a3ae0b  sign-off slack  +3.4    0.0     +8.9  --        0    80,864  12,297  013-count-eco-repair.rst
   014  d3e1fff  release, 1.1    +3.4    0.0     +8.9  --        0    80,864  12,297  014-release-1.1.rst
   015  b651b9f  detailed route  -58.0   -639.8  +3.1  0         69   80,455  --      015-grade-placement.rst
   016  528ced4  sign-off, 2.0   +2.8    0.0     +5.5  0         0    77,205  12,127  016-grade-bank-field.rst
   017  ac9861d  release, 2.0    +2.8    0.0     +5.5  0         0    77,205  12,127  017-release-2.0.rst
   018  c0687d5  sign-off, 1.2   +14.6   0.0     +6.2  0         0    78,246  12,209  018-release-1.2-layout.rst
   019  c0687d5  release, 1.2    +14.6   0.0     +6.2  0         0    78,246  12,209  019-release-1.2.rst
   020  f2e688a  flow, 1.0       +9.1    0.0     +8.8  0         0    81,483  --      020-crossing-bound.rst
   021  f2e688a  release, 1.0    +5.9    0.0     +8.1  0         0    81,483  12,291  021-release-run.rst
   021  f2e688a  release, 1.1    +5.9    0.0     +8.1  0         0    82,646  12,478  021-release-run.rst
   021  f2e688a  release, 2.0    +4.9    0.0     +6.4  0         0    76,955  12,143  021-release-run.rst
   021  f2e688a  release, 1.2    +23.5   0.0     +5.3  0         0    77,552  12,206  021-release-run.rst
   022  2536e52  release, 1.0    +5.9    0.0     +8.1  0         0    81,483  12,291  022-release.rst
   022  2536e52  release, 1.1    +5.9    0.0     +8.1  0         0    82,646  12,478  022-release.rst
   022  2536e52  release, 2.0    +4.9    0.0     +6.4  0         0    76,955  12,143  022-release.rst
   022  2536e52  release, 1.2    +23.5   0.0     +5.3  0         0    77,552  12,206  022-release.rst
   ===  =======  ==============  ======  ======  ====  ========  ===  ======  ======  ============================

Run 015 is the 1.6 GHz grade (release 2.0) at 625 ps, timed by the flow's
own extraction of its best routed layout, whose router left 69 faults;
its trials are in its record. Run 016 is the grade on the bank field of
specification 13.4, signed off from a clean clone of 528ced4 with
--record. Run 017 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of ac9861d: SIGNOFF PASS with the release bars for releases 1.0,
1.1 and 2.0, releases 1.0 and 1.1 bit for bit as in run 014; its slacks
in the table are the grade's.

Run 002 is the placement before setup repair, and run 003 the same
placement after repair with its first global route; hold in 003 is with
ideal clocks.

Run 006's slacks are the layout tool's; its sign-off was stopped after the
structure, rtl and gatesim failures. Run 007 was the first signed-off
layout.

Run 008 is the whole flow and sign-off of commit d7b25d7 from a clean
checkout. runs/signoff.csv holds its figures, written by the sign-off
command's --record option, and its views and their read-back are
in 008-views.rst.

Run 009 is release 1.0: the whole flow and sign-off of commit 5638d9c from
a clean checkout, with the release bars and the planted faults. It rebuilt
run 008's layout unchanged and compared its figures with runs/signoff.csv.

Run 010 is the sign-off's timing of release 1.0's layout alone, against the
flow's own timing of the same database, which gave the ECO stage its
targets. Run 011 is release 1.1's ECO stage on release 1.0's routed
database; its slacks are the flow's own.

Run 012 rebuilt both layouts in a clean clone of e96d923. Its release 1.0
sign-off passed every check but the planted faults (fixed in c778224), and
its release 1.1 sign-off at 1749b5b, on the same layouts, failed electrical
(run 012's record).

Run 013 mended the ECO stage's two misses of run 012 (scan-enable slew and
hold margin) over six tries of the stage, and timed the result with the
sign-off's slack, electrical, frozen and placement checks.

Run 014 is ``make signoff COUNT_SIGNOFF_FLAGS=--release`` in a clean clone
of d3e1fff: SIGNOFF PASS for release 1.0 (30 checks, every figure as in
run 009) and, with the release bars, for release 1.1 (31 checks), with the
own checks passing on both layouts. Its slacks in the table are release
1.1's.

Run 018 is release 1.2 (memory clock gates) at 680 ps on the grade's bank
field, signed off once with --record. Its slacks are the sign-off's. Run 019 is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of c0687d5: SIGNOFF PASS with
the release bars for all four releases, release 1.2's slacks in the table.

Run 020 mends the one-match assertion (a four-state check added) and bounds
the clk-to-pclk crossing to 450 ps, after bounds of half a clk period moved
synthesis and missed setup; it lays all four releases out again in working
builds. Run 021 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
of f2e688a: every check of the four new layouts passed but the record
check, on the recorded sum of the set_max_delay bounds.

Run 022 renews the recorded figures on run 021's layouts and is ``make
signoff SIGNOFF_FLAGS=--release`` in a clean clone of 2536e52: SIGNOFF
PASS with the release bars for all four releases, on layouts equal to run
021's.
