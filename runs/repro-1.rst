.. ------------------------------------------------------------------
.. repro-1.rst  Clean rebuild of rel-1 at another checkout path
.. ------------------------------------------------------------------

=========================
Clean Rebuild (repro-1)
=========================

Run repro-1 is the release run that release 1.0 asks for: a fresh clone
of commit dab61bc (rel-1's views committed) in another folder, an empty
build folder, the locked limits beside it, and one ``make signoff
SIGNOFF_ARGS=--record`` from synthesis to the verdict at the pinned thread
counts (stages 8, detailed route and ECO passes 12). It ran from 06:33 to
11:36 without a stop. It ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF FAIL mvbf_slice (not
    signed off): 28 passed; failed: rebuilt; not applicable: frozen,
    antenna, levels, faults, record

Every check but ``rebuilt`` passed, and all six own checks passed. Its
``runs/signoff.csv`` is not committed, since the run failed.

1 Where It Departs from rel-1
=============================

Synthesis gave the same netlist as rel-1's except for the checkout path,
which it writes into 22,387 source attributes and 523 net names. The
stage keys therefore differ from placement on, and every stage ran.
Through global route the logs of both runs agree line for line (the same
buffer counts, slacks and overflow), and the placed picture is the same
file. Detailed routing is where they part:

=========================  ==============  ==============
Figure                     rel-1           repro-1
=========================  ==============  ==============
Detailed route wire        764,601 um      764,618 um
Detailed route vias        1,423,624       1,424,167
ECO shift hold cells       1,229           1,219
ECO func, before           -0.3 / +10.5    +2.5 / +10.0
ECO func hold buffers      62              90
Hold buffers in layout     3,484           3,502
Setup WNS func SS          +17.2 ps        +9.5 ps
Setup, flow, func SS       +14.0 ps        +1.2 ps
Hold WNS SS / TT / FF      +33.3 / +19.4   +34.0 / +20.0
                           / +9.8 ps       / +8.6 ps
core_clk spread SS         70.2 ps         70.4 ps
Worst slew                 317.6 ps        317.4 ps
Wire after ECO             765,621 um      765,696 um
Power at TT                83.66 mW        83.66 mW
=========================  ==============  ==============

The worst setup path of repro-1 is the ``g_bank[6]`` accumulator
(``step_q[4]`` into ``acc_q[21]``), the same endpoint that led in full-2,
at +1.2 ps in the flow's final view and +9.5 ps in sign-off, under the
+15.1 ps margin.

2 The Views
===========

``rebuilt`` compared rel-1's committed views with repro-1's. The LEF
abstract and the bump list were equal. Both SDC files differed only in
their header comment, which states the mean clock arrival of the
reference pins (core_clk 509.7 against 510.0 ps, cfg_clk 117.9 against
119.1 ps at SS). Every Liberty model differed in 82 to 137 entries beyond
the tolerance of 1% or 0.5 ps, for example::

    mvbf_slice/cfg_clk/capacitance (1.9638 against 2.2325)
    mvbf_slice/cfg_req/timing/rise_constraint/values (198.04350 against 200.08537)

The pin loads follow the routed wire of each port net, and the constraints
follow the clock tree's routed wires, so a different detailed route moves
them by more than the tolerance.

3 Cause and Next Steps
======================

A clean checkout reproduces rel-1 exactly through global route but not
from detailed routing on. Two causes are open, and this run cannot tell
them apart: the netlist's net names carry the checkout path, and the
detailed router may not repeat itself at 12 threads even on equal input.
The next steps are to strip the checkout path from the netlist after
synthesis, to route one global-route database twice and compare, and to
drop the mean arrival from the SDC view's header. Until a clean checkout
repeats the routed database, a release run can only pass ``rebuilt`` on
views committed from its own layout, as in rel-1.

4 Detailed Route Repeated
=========================

To tell the two causes apart, rel-1's global-route database was routed a
second time with the same script, settings and thread count (12) in a
separate folder. The run took 2,887 s, its log matched rel-1's line for
line apart from times and memory, and its routed database was the same
file, byte for byte. The detailed router therefore repeats itself on equal
input, and repro-1 departed because its net names carried another checkout
path. From commit c6a4207 on, synthesis cuts the checkout path out of the
netlist, so the netlist is the same file in every checkout folder, and the
SDC views' header no longer states the mean clock arrival.
