.. ------------------------------------------------------------------
.. full-2.rst  Clean run from synthesis, with the closure fixed in the flow
.. ------------------------------------------------------------------

=====================
Clean Run (full-2)
=====================

Status: in progress, stopped in the ECO func pass when the session ended.
No sign-off verdict yet. This record gives what the run has made so far;
the before-and-after table against full-1 and eco-2 is complete only for
the stages that ran.

1 How it ran
============

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the repository
with an empty build folder, the RTL frozen at 4f4ae08, stages at 8
threads, detailed routing and the ECO passes at 12.

=========  =========  ====================================================
Segment    Commit     What happened
=========  =========  ====================================================
1          d99ecd7    synthesis to detailed route in one go (0 violations);
                      the ECO shift pass stopped with DRT-1231 (a flop's
                      scan-enable pin without an access point) after
                      replacing all 354 tie cells
2          5942d58    ECO shift from the routed database: ties are now
                      replaced only where one is shared (none was), and a
                      DRT-1231 stop reroutes the nets around the named pin;
                      the pass ended clean (3,684 s); the ECO func pass then
                      stopped: a net split by ``repair_design`` was judged
                      on the extracted file of its old wires
3          7ac3eb6    ECO func from the ECO shift database; the shift key
                      was renewed by hand, since the eco.tcl change of
                      7ac3eb6 touches only procedures that the func pass
                      calls (the old key was recomputed from 5942d58's
                      eco.tcl and matched the inputs of the stored database)
=========  =========  ====================================================

Every earlier stage was reused by its content key. Stage times (s):
synthesis 168, floorplan 3, grid 4, taps 2, scan swap 3, global placement
376, stitching 5, placement 191, tree 155, scan order 61, tree repair
shift 127, tree repair func 157, global route shift 578, global route
func 566, detailed route 2,652, ECO shift 3,684 (with one pin-access
round). Run full-1 took 1,011 s for global placement, 1,188 s for tree
repair, 4,055 s for global route and 6,335 s for detailed route on a
loaded machine.

2 Flow slack by stage
=====================

The flow's own worst slack, in ps, each mode in a session of its own at
SS and FF (setup at SS, hold at both).

==========================  =========  =========  ========================
Stage                       Setup      Hold       Note
==========================  =========  =========  ========================
placement                   +41.0                 ideal clocks
tree repair shift, before   +457.5     -87.9      shift
tree repair shift, after    +466.3     -0.5       4,464 hold buffers
tree repair func, before    -52.9      -0.5       func
tree repair func, after     0.0        -0.5       17 setup, 4 hold buffers
global route shift, after   +482.6     +6.8       139 hold buffers
global route func, before   -55.9      +7.5       func
global route func, after    -1.3       +10.1      86 setup, 34 hold buffers
ECO shift, before           +509.5     +0.3       extracted, shift
ECO shift, after                                  62 hold buffers, 0 ties
ECO func, before            +2.2       +6.3       extracted, func
==========================  =========  =========  ========================

In full-1 the func tree repair read -139.4 ps of hold and global route
-147.0 ps, most of it the corner-mixed test clock; with each mode timed
in a session of its own that class is gone.

3 The four classes so far
=========================

==========================  =================  ==========================
Class                       full-1 / eco-2     full-2 so far
==========================  =================  ==========================
Hold buffers                15,054 at tree     4,464 at tree, 4,703
                            repair, 17,938 in  through ECO shift
                            the final layout
core_clk flops at SS,       114 ps spread      26.1 ps (549.8 to
placement estimates                            575.9 ps), after the tree
                                               builder's 3 trim passes
Scan leaf-to-leaf links     8,931              2,511 (chains reordered,
                                               8 of 1,707 or 1,708 flops)
Ties replaced by the ECO    354                0 (354 placed at
                                               placement, one a load)
==========================  =================  ==========================

The spread at the flops with routed and extracted wires, at the three
corners, comes from the clock report of the final database, which this
run has not reached. Hold buffers stay above the aim of 3,000: 2,987
endpoints failed hold by up to 87.9 ps in shift after the tree, on scan
links. The SRAM clock pins were tapped 491.4 to 557.3 ps at SS against an
aim of 510.9 ps (50 ps ahead of the flop mean).

4 ECO shift
===========

No tie was shared, so none was replaced. ``repair_timing -hold`` placed
62 hold buffers; 124 nets were rerouted. The detailed router stopped
once with DRT-1231 on
``u_engine/g_slot[2].u_slot/g_loc[4].genblk1.g_complex.data[32]$_DFFE_PP_/SE``,
as in segment 1; the wires of the 281 nets on the cells within 2 um of it
(clock leaf nets among them) were destroyed and routed again, and the
route ended with 0 violations. The changes are listed in
reports/eco_shift.changes of the build.

5 ECO func, first attempt
=========================

Before the pass, the extracted wires put pins of five nets over the slew
limit of 320 ps at SS, the worst 375.6 ps on
``u_engine/g_slot[1].u_slot/place13613/A``. ``repair_design`` split three
of them (4 buffers). The pass then read the extracted file again, which
gave the split nets their old wires (STA-1651), and one repair of
``u_engine/_00052_`` at 30% margin left it at 333.5 ps, so the pass
stopped. Commit 7ac3eb6 judges untouched nets on their extracted wires,
repairs them again at 50% and 70%, and judges changed nets on placement
estimates. Why detailed routing put these nets 17% over the limit that
global route met has not been looked at yet.

6 Not yet measured
==================

Sign-off (both modes), the flow and sign-off slacks side by side, the
worst ten paths of each mode and corner, spread at the three corners with
routed wires, cells by kind, worst slew, power, drop per rail, strap and
SLVT shares, DRC and LVS. The README's figures still come from eco-2.
