.. ------------------------------------------------------------------
.. rel-2.rst  Clean run of c6a4207 and its sign-off
.. ------------------------------------------------------------------

==================
Run rel-2
==================

Run rel-2 took commit c6a4207 from synthesis to the hand-off views in a
fresh clone with an empty build folder, at the pinned thread counts
(stages 8, detailed route and ECO passes 12), in one call of ``make
build/mvbf_slice/6_final.gds build/mvbf_slice/bump_sources.toml views``
from 15:49 to 19:14 without a stop. Its views were committed as d6aaf1d,
the clone was moved to d6aaf1d, where only ``views/`` differs and every
stage was up to date by its key, and ``make signoff
SIGNOFF_ARGS=--record`` ran the own checks and sign-off on that build.

1 Stage Times
=============

The stages ran for the following times (seconds).

====================  ======  ====================  ======
Stage                 Time    Stage                 Time
====================  ======  ====================  ======
synthesis             208     global route shift    638
global placement      520     global route func     587
detailed placement    248     detailed route        2,527
clock tree            187     ECO shift             2,876
scan order            64      ECO func              3,139
tree repair shift     105     final                 115
tree repair func      144     views                 874
====================  ======  ====================  ======

2 Against repro-1 and rel-1
===========================

The netlist of c6a4207 holds no checkout path, and its text equals rel-1's
with the path cut out. Every stage log of rel-2 equals repro-1's line for
line once repro-1's path is cut out of its net names, and all 14 Liberty
models, the LEF abstract and the bump list that rel-2 built are the same
files as those that repro-1 built at dab61bc in another folder. Rel-2
therefore has repro-1's layout, and rel-1's layout differs from both.

DEF files written from the placed and the globally routed databases of
rel-1, repro-1 and rel-2 are equal once the path is cut out. The route
guides of the shift pass of global routing are equal too, but those of
the func pass differ in one clock leaf net
(``clknet_6_23__leaf_core_clk_regs``), whose guide ends one gcell
(0.57 um) lower in rel-1::

    rel-1           76380 151050 76950 151620 M4
    repro-1, rel-2  76380 151620 76950 152190 M4

The detailed router starts from those guides and repeats itself on equal
input (the record of run repro-1, section 4), so this one net is where
rel-1 parts from the other two.

3 The Global Route Does Not Always Repeat
=========================================

The func pass of global routing was run again on rel-2's own input
(``5_0_grt_shift.odb``) with the same script, settings and eight threads,
three times in separate folders:

======================  ===================  ==========================
Run                     Address layout       Func guides
======================  ===================  ==========================
rel-2 (in the flow)     randomized           rel-2's
again, 1                randomized           rel-1's
again, 2                fixed (setarch -R)   rel-2's
again, 3                fixed (setarch -R)   rel-2's
======================  ===================  ==========================

Every log was the same line for line, and only the guide of the one clock
net differed. The DEF files of the two repeats with a fixed layout and of
rel-2 are equal, though the databases are not equal byte for byte. On equal input the func pass therefore gives one of two
results from run to run, and rel-1 and the first repeat drew the other
one. The stage's incremental routing after repair picks which nets to
route again, and that choice can follow the order of objects in memory.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` on d6aaf1d found every stage up to
date, ran the six own checks beside sign-off and ended at 20:00 in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed on all 16 committed views and ``lock`` on the locked
limits. ``runs/signoff.csv`` and the drop map come from this run.
``--release`` was not run on this build, since rel-2 is not the release.
The sign-off figures equal repro-1's, and differ from rel-1's as follows.

=========================  ==============  ==============
Figure                     rel-1           rel-2
=========================  ==============  ==============
Setup WNS func SS          +17.2 ps        +9.5 ps
Hold WNS SS / TT / FF      +33.3 / +19.4   +34.0 / +20.0
                           / +9.8 ps       / +8.6 ps
Cell area                  16,967.1 um2    16,969.1 um2
Wire                       765,621 um      765,696 um
Power at TT                83.66 mW        83.66 mW
Static drop VDD            1.48%           1.48%
=========================  ==============  ==============

The worst setup path is the ``g_bank[6]`` accumulator (``step_q[4]`` into
``acc_q[21]``), as in repro-1, at +9.5 ps against the +15.1 ps margin that
eco-2 left. The ECO func pass makes the same 98 additions and 12 resizes
as repro-1's.

5 Open
======

A clean run repeats rel-2's layout only when the func pass of global
routing draws rel-2's guides, so release 1.0 is not made at this commit.
From the next commit on, the flow starts OpenROAD with address
randomization off (``setarch -R``), as in the two repeats that drew
rel-2's guides. Two repeats are evidence, not proof: the release run, a
clean ``make signoff`` of that commit, shows whether the whole flow then
repeats rel-2, and ``rebuilt`` compares its views with the ones committed
here.
