.. ------------------------------------------------------------------
.. eco-1.rst  ECO passes on the routed database of run full-1
.. ------------------------------------------------------------------

=====================================
ECO on the Routed Database (eco-1)
=====================================

Run eco-1 takes the routed database of run full-1 (``5_2_route.odb``, flow
of commit 04ca262) through the two ECO passes of ``flow/scripts/eco.tcl``
(commit 7403a8b), then fill, final views, GDS and the whole sign-off. The
stages before the ECO were not run again: the SDC change of commit 7403a8b
touches only the ``func`` mode, so the flow's own constraints and every
stage key up to detailed routing are unchanged. Each pass ran at 12
threads.

1 Why an ECO
============

Sign-off of full-1 left three kinds of miss (runs/full-1.rst, section 5):

* slew up to 445 ps at 113 pins, on nets of nine tie cells that synthesis
  shares among up to 128 constant loads;
* setup in ``func`` of ``scan_in[7]`` into the first register-port flop,
  108.6 ps past its bound, through seven hold buffers that the flow had put
  there for a generated test clock whose latency mixed the corners;
* hold in ``shift`` at up to 46 endpoints (25.3 ps, mostly register-port
  inputs at the D pins of their flops) and in ``func`` at 5 scan inputs
  (5.3 ps).

2 Constraint change
===================

The bound on ``scan_in[7]`` in ``func`` counted from the mean ``core_clk``
arrival (517 ps at SS) plus the 457 ps input budget, which left 153 ps for
the wire to the first flop. Hold in ``shift`` needs 47 ps at FF on the same
wire (the register-port flops reach ``core_clk`` through the test clock mux
about 50 ps after the reference flop), which is about 95 ps at SS, so the
two checks left a window of a few picoseconds. The pin feeds only that
register-port flop, which runs on ``cfg_clk`` in ``func``; its ``func``
budget now counts from ``cfg_clk`` like the register port's (doc/plan.rst,
section 10). ``signoff run --early`` passed ``sdc``, ``constrained`` and
``exceptions`` with it.

3 The passes
============

Each pass reads the routed database with parasitics that a separate session
extracted (``eco_extract.tcl``), reads the SDC in one sign-off mode, edits,
legalizes the new cells with every old cell locked, strips the wires of
each net whose pins, cells or masters changed, and routes globally in
incremental mode and then in detail. The detailed router keeps the wires
of unchanged nets in its first three iterations.

A first trial extracted in the same session as the edits. Extraction drops
the router's patches (a DEF written after it was 92 MB against 169 MB
before), and the detailed router's first iteration counted::

    Completing 70% with 2818023 violations.

It was stopped; extraction now runs in a session of its own.

===========  ============================================  ==========  ==========
Pass         Edits                                         Nets        Time
===========  ============================================  ==========  ==========
shift        354 tie cells (346 TIELO, 8 TIEHI) for 19;    653         3,084 s
             7 flow hold buffers off ``scan_in[7]``;
             151 hold buffers (59 endpoints, -47.1 ps
             to +10.2 ps in the flow's view)
func         1 slew buffer; 285 hold buffers (1 endpoint   570         2,697 s
             below 0 at -15.2 ps, 277 within the 10 ps
             margin; to +10.0 ps)
===========  ============================================  ==========  ==========

The detailed router's tool lines for the shift pass::

    [INFO DRT-0199]   Number of violations = 1251.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:27:50, elapsed time = 00:32:21
    [INFO ANT-0002] Found 0 net violations.

and for the func pass::

    [INFO DRT-0199]   Number of violations = 981.       (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:35:51, elapsed time = 00:26:32
    [INFO ANT-0002] Found 0 net violations.

Pin access took 8 minutes of each detailed route, and the first iteration
12, since both visit the whole block.

In the flow's view after the shift pass, the worst ``func`` setup is +7.8 ps
(``g_bank[7]`` accumulator), against +15.1 ps in sign-off of full-1 on the
same path; the flow's own extraction and sign-off's differ, and sign-off
below gives the figure that counts.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` at commit 7403a8b rebuilt nothing
before the ECO (every key matched), ran both passes, fill, final views and
GDS (196 s for fill and views), and then ``signoff run`` in both modes
beside the own checks. Its closing line::

    SIGNOFF FAIL mvbf_slice (not signed off): 26 passed; failed: slack;
    open: electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

``slack`` fails only because the pending list it read still had a row for
it, and nothing failed under that row: all timing items passed. With the
row removed, ``signoff run --only slack,electrical`` on the same build
gives::

    OPEN  electrical   11 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.1429 setup_slack_ns=0.015099 hold_slack_ns=0.008004

Worst slack by mode and corner, in ns, from sign-off's timing reports:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +0.015    +0.254    +0.266    +0.008   +0.009   +0.008
shift  +0.538    +0.694    +0.779    +0.008   +0.009   +0.008
=====  ========  ========  ========  =======  =======  =======

Routing passed in 4,958 s, DRC on 143 of 714 windows, LVS, grid, power
(81.5 mW) and static drop (VDD 1.48%, VSS 1.24% at the bump plan's feed
points) passed. The own checks passed: clock report (core_clk flops 471.1
to 584.8 ps at SS, SRAMs 28 to 78 ps ahead of the flop mean), layout
measurements (55.3% over the L, 24.3% SLVT of 134,788 logic cells, strap
shares 13.1% and 22.1%), drop map (1.76% and 1.65%), scan flush of the
eight chains and the four-state simulation.

The one open check is ``electrical``: 46 scan-enable pins see up to 353 ps
of slew at SS (limit 320 ps), all on net ``net18173``, which a placement
repair buffer (``place18173``, BUFx5 in LVT) drives into 73 flops with
20.5 fF of wire. The flow's own report showed the same pins at 358 ps
before the func pass, yet ``repair_design`` there found one other net and
left this one. A trial on the final database: the SLVT flavour of the same
buffer, which needs no new routing, reads 325 ps, still over; with a slew
margin of 20% and placement parasitics, ``repair_design`` put 14 buffers
on eight nets and left no slew violator in that estimate (not routed). The tie nets that were the worst in run full-1 (445
ps) no longer appear.

5 Next pass
===========

* Split the scan-enable net in the func pass (``repair_design`` with a
  slew margin, or a buffer on half its loads), route, and sign off again.
* In the flow, repair the tie fanout before placement and time the shift
  clocking of the register port from one corner a session, so that the
  ECO passes have less to do.
* Reduce the 114 ps spread of core_clk at SS, which costs about 17,500 hold
  buffers on scan inputs.
