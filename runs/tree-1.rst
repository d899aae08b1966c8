.. ------------------------------------------------------------------
.. tree-1.rst  Where the core_clk spread comes from, and a trial fix
.. ------------------------------------------------------------------

==================
Run tree-1
==================

Run tree-1 took the placed database of the release candidate run rel-3
(commit ed303a4, ``3_place.odb`` and everything before it, equal by their
keys) through the clock tree and the stages after it in two build folders,
one with the flow's scripts (the baseline) and one with a changed tree
stage (the trial). Every stage and probe ran at four threads, one OpenROAD
session at a time, beside rel-3's own stages. The baseline's tree stage
logs the same trim passes and SRAM taps as rel-3's eight-thread tree, and
its repair stages insert the same buffers as rel-1's (1,725 hold buffers at
tree repair in shift, 404 at global route in shift).

1 Where the Spread Sits
=======================

``make clock-split`` (``scripts/clock_probe.tcl`` and
``scripts/clock_split.py``) times the tree stage's database in func mode,
one corner a session, and splits the spread of the 13,582 core_clk flops
into the spread of the 152 clock-gate subtree means, the leaves inside a
subtree and the sinks of one leaf net. The table gives the baseline's
``4_1_tree.odb`` on the placement estimate with clock wires on M5, as the
tree and repair stages see it, and on a global route of the same database
(``CLOCK_SPLIT_PARASITICS=route``, in ps). The TT and FF sessions
read the SS session's routed estimate, written as SPEF, rather than
routing again.

======  ================  =====  =====  =====  ========  ========  =======  ==========
Corner  Parasitics        Min    Max    Mean   Spread    Subtree   Inside   rel-1,
                                                         means     leaf     extracted
======  ================  =====  =====  =====  ========  ========  =======  ==========
SS      placement, M5     543.4  623.4  563.0  80.0      63.2      7.7      70.2
SS      global route      557.9  639.6  579.0  81.7      64.1      9.9
TT      placement, M5     407.8  460.5  422.8  52.7      40.7      7.4      47.4
TT      global route      417.4  471.1  434.3  53.7      41.0      9.3
FF      placement, M5     330.8  369.4  343.9  38.6      29.0      7.1      40.4
FF      global route      340.2  379.1  354.5  38.8      29.7      9.1
======  ================  =====  =====  =====  ========  ========  =======  ==========

The global route moves every flop about 16 ps later at SS (sigma 3.7 ps)
and adds no spread, so the cause that the records of full-2 and rel-1 gave,
a routed tree that departs from the trim's estimate, does not hold. The
gap lies inside the tree stage. Its log reports the flops within 26.1 ps
after the third trim pass, and the database it saves spreads over 80.0 ps
on the same estimate.

Part of the gap is the SRAM clock drivers, which are tapped after the trim.
Three of them hang on nets driven by a trim buffer (BUFx4f), and their
stubs make the subtrees below 19 to 24 ps late (``g_bank[2]`` and
``g_bank[0]`` read clocks, ``g_bank[1]`` upper clock). With the eight
drivers taken off the tree (``CLOCK_SPLIT_UNTAP=1``) the spread at SS falls
to 61.0 ps. The remaining 35 ps between the trim's figure and the saved
tree were not split between the legalization after the trim (cells moved up
to 11.9 um) and the trim's timing session. Subtree means carry 72% of the
variance at SS, leaves within a subtree 28% and the sinks of one leaf net
under 1% (largest leaf 7.9 ps), so balancing inside the leaves would gain
nothing. The earliest leaves (``g_bank[2]`` upper clock) and the latest
(``g_bank[2]`` read clock) lie within 20 um of each other near
(100, 150) um.

2 Trial
=======

A second trim on global-route arrivals would have aimed every branch at
the latest subtree, about 58 ps above the mean, and was not run. The trial
changes the tree stage instead (``runs/tree-1.cts.patch`` against
ed303a4):

* the tree is legalized before the trim and after each trim pass, so that
  the trim measures what is saved,
* the SRAM drivers are placed and tapped before the trim, a branch that
  holds one is trimmed only below it, and an SRAM left later than its aim
  by half a trim buffer is tapped again after the trim, never on a trim
  buffer's net,
* the SRAM clock pins are left out of the trim's flop list.

Two earlier versions stopped after the tree stage, since ``g_bank[0]``'s
SRAM came out 73.7 ps after the flop mean. The third version, reported
here, has a defect seen in its log: the second tap may pick another SRAM
driver's net, and ``g_bank[0]`` and ``g_bank[1]`` were hung on
``sramclknet_2`` and ``sramclknet_3``, which leaves ``g_bank[1]``'s SRAM
1.4 ps behind the flop mean at global route. The candidates must leave out
the SRAM drivers' nets before the change can serve.

3 Judged at Global Route
========================

The spread of each build's ``5_0_grt_shift.odb`` on its own guides
(``make clock-split CLOCK_SPLIT_DB=5_0_grt_shift.odb
CLOCK_SPLIT_PARASITICS=guides CLOCK_SPLIT_GUIDES=build/mvbf_slice/route_shift.guide``)
follows, in ps.

======  =========  =====================
Corner  Baseline   Trial
======  =========  =====================
SS      87.7       35.1 (559.8 to 594.9)
TT      53.9       28.0
FF      37.7       29.5
======  =========  =====================

The stage logs give the repairs (slack before and after, ps).

====================  ========  ================  ===============  =============  ======
Stage                 Build     Setup             Hold             Hold buffers   Time
====================  ========  ================  ===============  =============  ======
tree repair shift     baseline  +499.1 / +504.5   -42.5 / +6.8     1,725          286 s
tree repair shift     trial     +481.9 / +485.1   -26.1 / +7.4     1,861          261 s
tree repair func      baseline  -32.9 / +0.5      +6.8             0              319 s
tree repair func      trial     -28.7 / +0.5      +7.4             3              370 s
global route shift    baseline  +491.3 / +482.7   -2.0 / +6.7      404            2,306 s
global route shift    trial     +477.3 / +474.3   -2.4 / +4.3      505            2,098 s
====================  ========  ================  ===============  =============  ======

The trial meets the spread aim of about 50 ps at SS on global-route
parasitics, with 425 trim buffers against 476. It does not cut the hold
buffers: through global route in shift it needs 2,369 against the
baseline's 2,129. Its tree repair in shift finds fewer endpoints under the
margin (1,562 against 1,643) and spends more buffers on them. Hold is
repaired at FF, where the spread fell only from 38.6 to 29.0 ps at the tree
stage, since the trim can only delay early branches and judges them on SS
arrivals. Which endpoints took the extra buffers was not checked.

4 Not Run or Not Checked
========================

* The func pass of global routing, detailed routing, extraction and the
  ECO passes ran for neither build. The extracted spreads in section 1 are
  rel-1's, from another build of the same tree.
* The global-route figures at TT and FF in section 1 come from the SS
  session's routed estimate written as SPEF. Read back at SS, that SPEF
  gives a mean 2.5 ps earlier and a spread 0.3 ps smaller.
* The 35 ps left after the SRAM taps were not split between legalization
  and the trim's timing session.
* The trial's defect (an SRAM tapped on another SRAM driver's net) is not
  fixed, and the trial is not in the flow.
