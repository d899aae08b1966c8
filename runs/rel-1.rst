.. ------------------------------------------------------------------
.. rel-1.rst  Release candidate run from an empty build folder
.. ------------------------------------------------------------------

==============================
Release Candidate Run (rel-1)
==============================

Run rel-1 took the frozen RTL (commit 4f4ae08) from synthesis in an empty
build folder, with the flow that reads the clock wires on M5 in the tree
repair (commit cd6b805) and the ECO hold margin of 13 ps (commit 189723f),
as the candidate for release 1.0. It ran in a fresh clone with the locked
limits beside it, stages at 8 threads, detailed routing and the ECO passes
at 12.

1 How it ran
============

Each segment started ``make`` on the final GDS in the same build folder,
and every stage whose inputs were unchanged was reused by its key.

=========  =========  =====================================================
Segment    Commit     What happened
=========  =========  =====================================================
1          189723f    synthesis to detailed route (0 violations), then the
                      ECO shift pass, whose route ended with 1,437
                      violations that the pass did not catch; stopped in
                      the ECO func pass
2          5cd8f13    the ECO shift pass again, with clean-up rounds that
                      rerouted the nets named by the markers; the first
                      round left the same 1,437 violations, and the pass
                      was stopped
3          aa4cc9b    the ECO shift pass again, with every wire destroyed
                      and the block routed again on its guides
=========  =========  =====================================================

Commits 5cd8f13 and aa4cc9b change only ``flow/scripts/eco.tcl`` and the
ECO settings, which no stage before the ECO passes reads. Commit bde5044
between them changes the timing model check only.

Stage times (s): synthesis 167, floorplan 4, grid 5, taps 2, scan swap 4,
global placement 427, stitching 6, placement 197, tree 159, scan order 61,
tree repair shift 105 and func 144, global route shift 641 and func 626,
detailed route 2,577, ECO shift 3,356 (segment 1).

2 Flow Slack by Stage
=====================

The flow's own worst slack in ps up to the routed database, each mode in a
session of its own (setup at SS, hold at SS and FF):

==========================  =========  =========  ===========================
Stage                       Setup      Hold       Note
==========================  =========  =========  ===========================
placement                   +41.0                 ideal clocks
tree repair shift, before   +499.1     -42.5      shift
tree repair shift, after    +504.5     +6.8       1,725 hold buffers
tree repair func, before    -32.9      +6.8       func
tree repair func, after     +0.5       +6.8       8 setup buffers
global route shift, before  +491.3     -2.0       shift
global route shift, after   +482.7     +6.7       404 hold buffers
global route func, before   -46.5      +5.5       func
global route func, after    -1.6       +10.0      66 setup, 64 hold buffers
ECO shift, before           +510.5     -4.8       extracted, shift
==========================  =========  =========  ===========================

Through global route the run repeats trial grt-m5 exactly (the same hold
buffer counts and slacks): 2,193 hold buffers against full-2's 4,641.

3 The ECO Route Fault
=====================

With the hold margin at 13 ps, the ECO shift pass found 1,305 endpoints
under it and added 1,229 hold buffers (full-2: 85 endpoints under 10 ps,
60 buffers), which changed 2,428 nets. Their detailed route stopped with
DRT-1231 on a scan-enable pin of a bank register
(``g_bank[7].u_bank/rdata_q[88]``), the pass destroyed the wires of the
182 nets around it and routed again, and that route fell from 69,257
violations to 1,437 by its tenth iteration and kept them to its
sixty-fourth. The pass then saved the database without a check of the
count, so the flow went on into the func pass. From the router's report::

    Viol/Layer          M1     M2     M3     V3     M4
    Corner Spacing       0     11     24      0      6
    Metal Spacing      397    769      9      0      0
    Short                0    125     12      0      0
    eolKeepOut           0     60      9      0      0

766 of the 1,437 markers name a root net of a clock gate
(``clknet_0_*``, which carries the tree's double spacing) against a
supply rail or a neighbour, and 444 lie within 1 um of a new hold buffer.
Full-2's passes met the same DRT-1231 and their second route converged to
0 in nine iterations.

Commit 5cd8f13 made the pass fail on any violation left and added
clean-up rounds that destroyed the wires of every net named by a marker
(866 nets) and routed again. The first round ended with the same 1,437
violations on the same nets, so the rounds were dropped. Commit aa4cc9b
destroys every signal and clock wire after the ECO's edits and routes the
whole block again on its guides, as the main detailed route does from
global route, and the pass still fails on any violation left.

In segment 3 the whole route fell from 68,151 violations to 0 in ten
iterations, as the main detailed route does (67,822 to 0), met no
DRT-1231, and the pass ended with 0 violations and 0 antenna violations
in 2,913 s.

4 ECO Func Pass
===============

The func pass read -0.3 ps of setup and +10.5 ps of hold on the shift
pass's extraction. It added 5 slew buffers (4 nets), resized 54 cells for
setup (52 threshold swaps, 2 upsized, 2 pin swaps) to +15.0 ps on its own
view, and added 62 hold buffers (73 endpoints under 13 ps) to +13.0 ps;
294 nets changed, and the whole block was routed again.

=========================  ==========  ==========
Hold buffers               full-2      rel-1
=========================  ==========  ==========
Tree repair                4,468       1,725
Global route               173         468
ECO shift                  60          1,229
ECO func                   14          62
Total                      4,715       3,484
=========================  ==========  ==========

The M5 clock wires in the tree repair take 2,448 buffers off the count
through global route. The 13 ps ECO margin adds 1,169 in the shift pass
over full-2's 60, so the total stays above the aim of 3,000.

The route fell from 67,817 violations to 0 and the pass ended in 2,996 s.
The final stage (fill, extraction, GDS) took 120 s, and ``make -j 3 views``
built the views of the final database in 6 minutes.

5 Not Run Yet
=============

At this commit the own checks, ``signoff run`` and ``signoff run
--release`` of rel-1 had not run, and its views were not committed:
``views/`` still holds full-2's, which its sign-off checked. Every stage
of rel-1 through the views is saved with its key, so the next step is to
commit rel-1's views and run ``make signoff SIGNOFF_ARGS=--record`` in the
same build folder, which then runs only the own checks and sign-off.
