.. ------------------------------------------------------------------
.. full-5.rst  Layout run for the register-port reset mend
.. ------------------------------------------------------------------

=================================
Register-Port Reset Mend (full-5)
=================================

Run full-5 took the RTL with the register-port mend (commit 11f24ff) from
synthesis to GDS, the hand-off views and sign-off in an empty build folder,
with the flow of run full-4 unchanged. It ended in::

    signoff: own checks 5 passed, 1 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

with the locked limits in place and the pending list empty. The own check
that failed is the timing model check (section 6).

1 The Fault and the Mend
========================

On the RTL of d8aa08e a register write that the core had performed before a
core reset took effect was acknowledged and then lost, and a read could
return the value from before the reset. The core's request synchronizer and
``xack_level`` ran on through the reset, so an access already performed was
neither repeated nor kept from the port, and ``config_port`` completed it on
the old acknowledge, during the reset or after it. The bench's own
``core_reset`` run raised the request and the reset in the same cycle, the
one phase in which the request reaches the core only after the reset.

The register file now raises ``xretry_level`` when a core reset hits an
access it has already acknowledged, and holds it until the request falls.
The register port synchronizes it like the acknowledge, withdraws the
request without ``cfg_ack`` and starts the access again from the held
``cfg_req``. A write still requested in the last cycle of the reset is also
applied again in the first cycle after it, for a port that completes before
it sees the retry. The read data load only on a fresh access, so the held
read data stay a qualified crossing. The acknowledge is never withdrawn
while its request stands, and each access still gets one ``cfg_ack``.

The port sees the retry two ``cfg_clk`` cycles and one ``core_clk`` cycle
after the reset takes effect at the latest, so an access whose ``cfg_ack``
falls due in that time still completes on its first acknowledge, and the
core sees the end of an access two ``core_clk`` cycles after ``cfg_ack``.
The MVBF Slice Interface Specification, section 5, states this window and
what an access in it can do. Closing it would take an unsynchronized path
from the core reset to ``cfg_ack`` or ``cfg_rdata``, which would move the
arbitration into the host.

Two earlier versions of the mend were tried in simulation only. The first
(57f54cb) repeated the whole access after the reset and reloaded the read
data while the acknowledge stayed high, so a port that had not yet seen
the reset could take the data on the edge of the reload. The second
(95d68a0) also kept a new access from starting while the retry level was
seen, which the simulation could not tell from the acknowledge (11f24ff
removed it). Neither reached a layout.

The bench run ``reset_sweep`` (under Verilator, bench of commit f0dac37)
sweeps a 2.6 ns core reset in steps of
0.978 ns and a 120 ns reset in steps of 1.9 ns across a write of SIN[7] and
a read of SIN[9], from the rise of ``cfg_req`` to 5 ns past the undisturbed
``cfg_ack`` (39.0 ns), and judges each step by where its ``cfg_ack`` rose
against the window:

=====================  ======  ======  ======  ============================
RTL                    Before  Window  After   Failed steps
=====================  ======  ======  ======  ============================
d8aa08e                16      72      52      39 of 140: 19 writes lost in
                                               the window after the reset
                                               ended, 6 writes lost and 7
                                               old reads after the window,
                                               7 acknowledges during the
                                               120 ns reset
11f24ff, L = 4 and 5   17      71      52      0 of 140
=====================  ======  ======  ======  ============================

On the mended RTL 19 accesses of the sweep are withdrawn and started again;
their ``cfg_ack`` comes at 99 ns after a 2.6 ns reset and at 159 ns after a
120 ns one. Hand-made faults in the new logic were each caught: ``done``
without the retry term (14 steps), ``cancel`` held low (no ``cfg_ack``),
the retry level never raised (14 steps) and the repeated write removed
(19 steps). Sign-off's mutant draw on the new register file left one
survivor, the repeated write raised outside the reset, which repeats every
acknowledged access until the request falls; the ``malformed`` run now
sweeps clears of ``STATUS.BAD_TILE`` and ``BAD_TILES`` across one-beat bad
tiles and catches it (interface specification, section 4.1: a clear acts
in one ``core_clk`` cycle).

2 How It Ran
============

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
build folder and the locked limits beside it, at the pinned thread counts
(stages 8, detailed route and ECO passes 12, sign-off 8 jobs). The flow is
full-4's; only the RTL, the SDC's list of crossing launch registers and the
sign-off crossing entries changed.

=========  =========  =====================================================
Segment    Commit     What happened
=========  =========  =====================================================
1          11f24ff    synthesis to the views; the stop planned after the
                      views failed to find the process, so sign-off began
                      on the old committed views and was stopped by hand
2          a262c1a    the views of segment 1 committed; the clone brought
                      to that commit, which also adds the bench changes
                      (``reset_sweep``, the clears in ``malformed``);
                      synthesis ran again because design.json enters its
                      key, wrote a netlist equal to segment 1's byte for
                      byte, and every later stage was up to date by its
                      key; then the own checks and ``signoff run``
=========  =========  =====================================================

Two earlier starts of this run, at 57f54cb and 95d68a0, were stopped during
placement when the mend changed (section 1).

Stage times (s):

====================  ======  ====================  ======
Stage                 Time    Stage                 Time
====================  ======  ====================  ======
synthesis             175     global route shift    536
global placement      418     global route func     808
detailed placement    205     detailed route        2,464
clock tree            186     ECO shift             2,904
scan order            72      ECO func              3,403
tree repair shift     124     threshold swap        412
tree repair func      199     final                 143
views                 1,116   sign-off              2,840
====================  ======  ====================  ======

Floorplan, grid, taps, scan swap and stitching took 4, 4, 2, 3 and 7 s.
Segment 1 ran from 06:48 to 10:29 UTC on 2026-12-25 and segment 2 from
10:30 to 11:25; the sign-off time is segment 2's, most of it the
``routing`` check (2,829 s), with the own checks beside it.

3 Flow Slack by Stage
=====================

The flow's own worst slack in ps, each mode in a session of its own, setup
at SS and hold at SS and FF, read as in the record of run full-4,
section 2.

==========================  =========  =========  ===========================
Stage                       Setup      Hold       Note
==========================  =========  =========  ===========================
placement                   +18.6                 ideal clocks
tree repair shift, before   +431.5     -40.6      shift
tree repair shift, after    +432.0     +6.8       1,627 hold cells
tree repair func, before    -68.3      +6.8       func
tree repair func, after     -0.2       +6.8       55 setup buffers, 102 cells
                                                  resized, 1 hold cell
global route shift, before  +416.1     +0.1       shift
global route shift, after   +412.7     +7.1       103 hold cells
global route func, before   -61.9      +7.8       func
global route func, after    -3.5       +10.0      162 setup buffers, 503
                                                  cells resized, 19 hold
                                                  cells
ECO shift, before           +482.9     -2.4       extracted, shift
ECO shift                                         494 hold cells, 0 ties
ECO func, before            -12.0      +10.7      extracted, func
ECO func                    +15.2      +13.0      4 slew buffers, 2 cells
                                                  swapped to SLVT and 1 pin
                                                  swap for setup, 60 hold
                                                  cells (the pass's own view)
threshold swap, before      +11.7      +12.5      extraction of the ECO
                                                  func route, func
threshold swap, after       +16.9      +12.5      9 cells swapped, no cell
                                                  moved, no wire changed
==========================  =========  =========  ===========================

The new netlist starts 22 ps worse than full-4's at placement (+18.6
against +41.0 ps) and needs more repair after the tree and at global
route, but ends within a few ps of full-4 after the ECO passes.

The flow against sign-off at the final database, worst slack in ps
(``make worst-paths`` with the flow's own extraction, one mode and corner a
session):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, flow  Setup,       Hold, flow   Hold,
                             sign-off                  sign-off
======  ======  ===========  ===========  ===========  ===========
func    SS      +16.9        +23.4        +31.7        +31.7
func    TT      +209.2       +216.3       +18.8        +18.8
func    FF      +280.9       +277.2       +12.5        +12.2
shift   SS      +472.2       +493.0       +31.7        +31.7
shift   TT      +658.0       +671.9       +18.8        +18.8
shift   FF      +758.5       +771.7       +12.5        +12.2
======  ======  ===========  ===========  ===========  ===========

Hold agrees with sign-off within 0.3 ps; func setup at SS reads 6.5 ps
better in sign-off than in the flow.

4 Before and After
==================

Figures of the signed-off layouts of full-4 (release 1.1, the RTL before
the mend) and full-5. Slacks, slews, loads, power, drop and wire are
sign-off's; cell counts are ``make cell-kinds``; spread, utilization, SLVT
and strap shares and the own drop estimate are the own checks of ``make
signoff``.

=================================  ==================  ==================
Figure                             full-4 (7f56fd5)    full-5 (a262c1a)
=================================  ==================  ==================
Logic cells at synthesis           107,581             107,602
Logic cells in the layout          119,990             120,246
Hold cells (HB4xp67)               2,280               2,304
Repair buffers                     5,538               5,871
Clock cells                        3,529               3,440
core_clk spread SS / TT / FF (ps)  70.9 / 47.8 /       46.8 / 33.1 /
                                   37.8                29.9
Setup WNS func SS / TT / FF (ps)   +19.9 / +209.5 /    +23.4 / +216.3 /
                                   +260.8              +277.2
Hold WNS SS / TT / FF (ps)         +34.1 / +20.2 /     +31.7 / +18.8 /
                                   +11.2               +12.2
Worst slew (limit 320 ps)          306.8               308.5
Worst load (limit 23.04 fF)        19.15               21.15
Power, workload at TT (mW)         83.58               83.05
Static drop VDD / VSS              1.48% / 1.25%       1.48% / 1.23%
Own drop estimate VDD / VSS        1.84% / 1.69%       1.85% / 1.74%
Strap share M6 / M7                13.1% / 22.1%       13.1% / 22.1%
SLVT share                         26.9%               26.8%
Utilization over the L             53.9%               53.9%
Cell area (um2)                    16,945.9            16,938.3
Wire (um), vias                    765,285,            769,495,
                                   1,423,842           1,426,956
Routing, DRC, LVS                  passed              passed (0 opens
                                                       of 120,650 nets,
                                                       0 shorts, 0
                                                       violations; 143
                                                       windows)
Detailed route, ECO shift,         2,971, 3,161,       2,464, 2,904,
ECO func (s)                       3,332               3,403
=================================  ==================  ==================

5 The Closure Classes
=====================

Hold cells are 2,304 (1,627 and 1 in the tree repair, 103 and 19 at global
route, 494 and 60 in the ECO passes), under the aim of 3,000.

The spread of core_clk at the flops is 46.8 ps at SS (33.1 at TT, 29.9 at
FF) against full-4's 70.9 ps, with the same tree stage. It meets the aim of
about 50 ps in this run, but no flow change made it, so it may not repeat.
One SRAM clock pin (bank 1) now arrives 35.6 ps after the flop mean at SS,
where the others lead it by 55 to 84 ps as intended; setup and hold at that
SRAM are met in sign-off.

Electrical is not closed. The ECO func pass repaired slew again: its own
``repair_design`` buffered ``u_engine/_00383_`` (AND3x1, 9 loads),
``u_engine/g_slot[0].u_slot/_04573_`` (OR4x1, 8 loads) and one more net,
and ``u_delay/net17180`` (BUFx10, 53 loads) was over 320 ps on the
extracted wires (four buffers in all, ``runs/full-5.eco_func.changes``). On
full-5's global route (``5_1_grt.odb``, SS, func) these nets read 255.8,
270.1 and 274.5 ps, and 16 nets of fanout six or more read over 250 ps
there, none over 300. The repair at global route works to the full limit
of 320 ps, so nets between about 250 and 320 ps there can end over the
limit once routed. After the ECO passes the worst slew is 308.5 ps.

Setup in func at SS is +23.4 ps in sign-off and +16.9 ps on the flow's
extraction, above the +15.1 ps kept from eco-2; hold is +12.2 ps at FF
against +8.0 ps.

6 The Timing Model Check
========================

The own timing model check failed: at SS and FF, in both modes, the
core_clk ports differ between the flat reference and the models by 12 to
40 ps (``m_axis_tlast`` clock-to-output at SS: 510.9 ps flat, 550.7 ps
model), while every cfg_clk port agrees. The whole difference is the delay
of the root buffer ``clkbuf_0_core_clk``: 22.2 ps in the flat wrapper
against 61.2 ps (64.3 ps with the late derate) in the session that writes
the models. The net from the ``core_clk`` pin to that buffer carries
15.8 fF of extracted wire in ``6_final.spef``; the models' session reads
it, and the check's wrapper, which carries the wire of each output port
net into the wrapper, leaves the input port nets without theirs, so the
flat reference sees a fast edge at the root buffer. In full-4 the root
buffer sat closer to the pin and the difference stayed inside the
tolerance. The models are taken to be right and the check's reference to
be wrong, but that is not yet shown by a passing check: the check needs
the input port nets carried into the wrapper as the output nets are, and a
run of it on full-5's views.

After the record, commit 8904c41 writes every port net of the slice, the
clock port nets included, into the wrapper's SPEF with the wrapper's pin at
the port node, hangs the wrapper flops on clock ports of their own, and
checks that each port net carries its whole extracted wire in the flat run.
On full-5's views the check then passes at SS and FF in both modes (worst
0.75 of the tolerance at SS, 0.26 at FF; 0.34 at TT, which is not judged),
and its self-test catches a wrapper SPEF without the core_clk net ("clock
net core_clk carries 0.0000-0.0000 fF of wire, its port net 15.8214 fF"):
the flat reference had timed the root buffer with no wire before it. The
own checks of the release run of release 1.2, on this build at 8904c41,
passed 6 of 6 (the record of release 1.2).

7 What Failed or Went Unchecked
===============================

- The timing model check failed in the record run; its flat reference was
  wrong, and after its fix (8904c41) it passes on the same views (section 6).
- The window of the register port against a core reset (section 1) is
  stated, not closed.
- Electrical: the ECO func pass repaired four nets (section 5).
- The bench counts of section 1 come from Verilator runs of the bench at
  the commits named there; their logs are not committed.
