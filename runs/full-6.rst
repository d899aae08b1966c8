.. ------------------------------------------------------------------
.. full-6.rst  Layout run for the repeated write after a core reset
.. ------------------------------------------------------------------

==========================================
Repeated Write After a Core Reset (full-6)
==========================================

Run full-6 took the RTL with the repeated write (commit 68c2f4c) from
synthesis to GDS, the hand-off views and sign-off in an empty build folder,
with the flow of run full-5 unchanged. It ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

with the locked limits in place and the pending list empty. On the same
build at c56fe8d the release run passed 30 checks with the own checks 6 of
6, and full-6 is release 1.3 (the record of release 1.3).

1 The Fault and the Mend
========================

On the RTL of f4d6f16 (release 1.2) a register write whose ``cfg_ack`` rose
after ``core_rst_n`` fell could be lost. The register port may complete a
write on its first acknowledge before it sees the retry level, in the
window of the MVBF Slice Interface Specification, section 5, and then drops
its request. The register file set ``redo`` only while the request was
still high in the last cycle of the reset, and dropped ``xack_level`` as
soon as the request fell, so nothing applied again a write that the reset
had undone after the port had acknowledged it.

The register file now keeps ``xack_level`` high through a core reset while
``xreq_we`` is set, and ``redo``, set from the reset, ``xack_level`` and
``xreq_we``, applies the write in the first cycle after the reset (commit
68c2f4c). The port cannot start another access until it sees the
acknowledge fall, so its held fields are still those of the acknowledged
write. Two changes in the register port keep the flops' power-up values
from being written: a port reset clears ``xreq_we`` one cycle after
``xreq_level`` has fallen, when the core has finished any access it was
taking, and the acknowledge synchronizer resets high, so after a port reset
no access starts until the core's acknowledge is seen low. As a
consequence, a register-port reset that takes effect two ``cfg_clk``
cycles or more before a core reset ends cancels the repeat (interface
specification, section 5). The crossing check takes ``xreq_we`` into
``redo`` and ``xack_level`` as qualified data.

The bench run ``reset_sweep`` (under Verilator, bench of commit f17581d)
now requires the written value for every write whose ``cfg_ack`` rose after
``core_rst_n`` fell, at both reset lengths, and adds 0.25 ns steps over the
2 ns before the undisturbed ``cfg_ack`` (39.0 ns), where the reset takes
effect between the fall and ``cfg_ack``. A write sweep without such a step
fails as short of coverage. Two further sweeps judge the port reset: a
two- or three-cycle port reset after a write acknowledged while a 120 ns
core reset holds (10 steps, the register must keep its reset value), and a
one-edge port reset on a write still in flight, followed at once by a read
(21 steps, the read must wait for the core reset and return the reset
value).

=====================  ===========  ===========  ==============  ============
RTL                    Sweep steps  Failed       Port reset      In flight
                                                 steps failed    failed
=====================  ===========  ===========  ==============  ============
f4d6f16, L = 4 and 5   172          30 (10 at    not run         not run
                                    2.6 ns, 20
                                    at 120 ns)
68c2f4c, L = 4         172          0            0 of 10         0 of 21
68c2f4c, L = 5         172          0            0 of 10         not run
=====================  ===========  ===========  ==============  ============

Every write in these steps whose ``cfg_ack`` rose after the fall reads back
the written value on 68c2f4c (61 writes in the sweep of 68c2f4c's first
bench). The function checks' mutant draw on 68c2f4c left one new survivor
in the control logic, the port reset's clear of ``xreq_we`` inverted to a
set; the port reset sweep catches it (10 of 10 steps). Two hand-made faults
that no run reached, the acknowledge synchronizer resetting low and the
clear limited to the reset cycles, are caught by the in-flight sweep (the
first stops the run with a read acknowledged inside the core reset with
stale data, the second fails 5 of 21 steps). Removing the hold of
``xack_level`` fails 23 of 172 steps of the sweep. The function checks on
f17581d (run func-6) pass with 18 of 20 control mutants and 29 of 30 over
all logic, lines 99.5% and branches 91.5%.

2 How It Ran
============

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
build folder and the locked limits beside it, at the pinned thread counts
(stages 8, detailed route and ECO passes 12, sign-off 8 jobs). Only the
RTL, the bench and the crossing reason of the request fields changed
against full-5.

=========  =========  =====================================================
Segment    Commit     What happened
=========  =========  =====================================================
1          68c2f4c    synthesis to the views, 14:27 to 18:09 UTC on
                      2026-12-25; the planned stop after the views failed
                      (the watcher's ``kill`` call was refused by the
                      shell), so sign-off began on the old committed views
                      and was stopped by hand at 18:12
2          b4acc4c    the views of segment 1 committed; the clone brought
                      to that commit, which also adds the bench and
                      documents; every stage was up to date by its key
                      (synthesis too, since design.json did not change);
                      then the own checks and ``signoff run``, 18:14 to
                      18:55
=========  =========  =====================================================

Stage times (s):

====================  ======  ====================  ======
Stage                 Time    Stage                 Time
====================  ======  ====================  ======
synthesis             211     global route shift    754
global placement      458     global route func     777
detailed placement    228     detailed route        2,672
clock tree            208     ECO shift             3,053
scan order            62      ECO func              3,031
tree repair shift     124     threshold swap        332
tree repair func      210     final                 117
views                 1,015   sign-off              2,460
====================  ======  ====================  ======

A pre-check of CI ran beside global placement and global route shift, so
those two stages took longer than in full-5.

3 Flow Slack by Stage
=====================

The flow's own worst slack in ps, each mode in a session of its own, setup
at SS and hold at SS and FF, read as in the record of run full-4,
section 2.

==========================  =========  =========  ===========================
Stage                       Setup      Hold       Note
==========================  =========  =========  ===========================
placement                   +18.0                 ideal clocks
tree repair shift, before   +407.9     -49.0      shift
tree repair shift, after    +412.1     +7.9       1,580 hold cells
tree repair func, before    -133.7     +7.9       func
tree repair func, after     -0.6       +7.9       31 setup buffers, 88 cells
                                                  resized, 1 hold cell
global route shift, before  +394.0     +1.9       shift
global route shift, after   +386.4     -5.4       264 hold cells
global route func, before   -56.1      +2.9       func
global route func, after    -9.2       +10.0      136 setup buffers, 352
                                                  cells resized, 59 hold
                                                  cells
ECO shift, before           +456.3     +2.9       extracted, shift
ECO shift                                         622 hold cells, 0 ties
ECO func, before            +5.1       +12.1      extracted, func
ECO func                    +16.2      +13.0      4 slew buffers on 2 nets,
                                                  17 cells swapped to SLVT,
                                                  1 sized up and 3 pin
                                                  swaps for setup, 38 hold
                                                  cells (the pass's own
                                                  view)
threshold swap, before      +9.3       +11.7      extraction of the ECO
                                                  func route, func
threshold swap, after       +16.7      +11.7      4 cells swapped, no cell
                                                  moved, no wire changed
==========================  =========  =========  ===========================

Global route ended without overflow. Its shift pass left a hold miss of
5.4 ps (``u_engine/u_mac/write_data_q[9]`` into a slot's data register)
after the legalization of its 264 hold cells, and its func pass left
-9.2 ps of setup in ``g_bank[0].u_bank`` (the bank's step counter into its
output register). Both were left to the ECO passes on the routed database,
which start from +2.9 ps of hold and +5.1 ps of setup there.

The flow against sign-off at the final database, worst slack in ps
(``make worst-paths`` with the flow's own extraction, one mode and corner a
session):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, flow  Setup,       Hold, flow   Hold,
                             sign-off                  sign-off
======  ======  ===========  ===========  ===========  ===========
func    SS      +16.7        +24.5        +28.3        +27.0
func    TT      +228.7       +222.6       +19.1        +18.3
func    FF      +282.8       +279.1       +11.7        +11.6
shift   SS      +459.8       +467.7       +28.3        +27.0
shift   TT      +653.3       +654.3       +19.1        +18.3
shift   FF      +757.4       +756.7       +11.7        +11.6
======  ======  ===========  ===========  ===========  ===========

Hold agrees with sign-off within 1.3 ps; func setup at SS reads 7.8 ps
better in sign-off than in the flow, as in full-5.

4 Before and After
==================

Figures of the signed-off layouts of full-5 (release 1.2, the RTL before
the repeated write) and full-6. Slacks, slews, loads, power, drop and wire
are sign-off's; cell counts are ``make cell-kinds``; spread, utilization,
SLVT and strap shares and the own drop estimate are the own checks of
``make signoff``.

=================================  ==================  ==================
Figure                             full-5 (a262c1a)    full-6 (b4acc4c)
=================================  ==================  ==================
Logic cells at synthesis           107,602             107,365
Logic cells in the layout          120,246             120,156
Hold cells (HB4xp67)               2,304               2,564
Repair buffers                     5,871               5,709
Clock cells                        3,440               3,441
core_clk spread SS / TT / FF (ps)  46.8 / 33.1 /       48.1 / 39.6 /
                                   29.9                34.2
Setup WNS func SS / TT / FF (ps)   +23.4 / +216.3 /    +24.5 / +222.6 /
                                   +277.2              +279.1
Hold WNS SS / TT / FF (ps)         +31.7 / +18.8 /     +27.0 / +18.3 /
                                   +12.2               +11.6
Worst slew (limit 320 ps)          308.5               307.3
Worst load (limit 23.04 fF)        21.15               18.96
Power, workload at TT (mW)         83.05               82.74
Static drop VDD / VSS              1.48% / 1.23%       1.48% / 1.24%
Own drop estimate VDD / VSS        1.85% / 1.74%       1.93% / 1.84%
Strap share M6 / M7                13.1% / 22.1%       13.1% / 22.1%
SLVT share                         26.8%               26.8%
Utilization over the L             53.9%               53.9%
Cell area (um2)                    16,938.3            16,943.4
Wire (um), vias                    769,495,            770,826,
                                   1,426,956           1,429,755
Routing, DRC, LVS                  passed              passed (0 opens
                                                       of 120,546 nets,
                                                       0 shorts, 0
                                                       violations; 143
                                                       windows)
Detailed route, ECO shift,         2,464, 2,904,       2,672, 3,053,
ECO func (s)                       3,403               3,031
=================================  ==================  ==================

5 The Closure Classes
=====================

Hold cells are 2,564 (1,580 and 1 in the tree repair, 264 and 59 at global
route, 622 and 38 in the ECO passes), under the aim of 3,000 but 260 more
than full-5, most of them from global route shift and ECO shift.

The spread of core_clk at the flops is 48.1 ps at SS (39.6 at TT, 34.2 at
FF), within the aim of about 50 ps, with the same tree stage as full-5.
Every SRAM clock pin now leads the flop mean at SS, by 48 to 84 ps.

Electrical is not closed. The ECO func pass repaired slew again, with four
buffers on two nets (``runs/full-6.eco_func.changes``), after which the
worst slew is 307.3 ps against 320 ps. The cause is the one of full-5,
section 5: the repair at global route works to the full limit, and a net
near it there can end over it once routed.

Setup in func at SS is +24.5 ps in sign-off and +16.7 ps on the flow's
extraction, above the +15.1 ps kept from eco-2; hold is +11.6 ps at FF
against +8.0 ps.

6 The Timing Model Check
========================

The own timing model check passes on full-6's views at SS and FF in both
modes: worst 0.48 of the tolerance of 3 ps + 2% of the path delay at SS
and 0.28 at FF, over 392 port checks a mode and corner. The largest
optimistic errors it admits are 3.5 ps of hold at ``cfg_addr[4]`` (SS,
func), 2.0 ps of setup at ``s_axis_tdata[2]`` (SS, func) and 0.8 ps at the
outputs.

7 What Failed or Went Unchecked
===============================

- The planned stop after the views did not act (section 2); the sign-off
  it let start on the old views was stopped before any verdict.
- Electrical: the ECO func pass repaired two nets (section 5).
- ``rtl`` passes, but 6 of its 42,252 compare points rest on 20,000 random
  cycles, not on a proof (5 of 42,249 in full-5).
- The bench counts of section 1 come from Verilator runs of the bench at
  the commits named there, and the L = 5 runs from a copy of the RTL with
  ``SUBARRAY_LEN`` set to 5; their logs are not committed.
- No bench run exercises a register-port reset that meets the last cycle of
  a core reset, where the clear of ``xreq_we`` reaches ``redo`` and
  ``xack_level`` asynchronously (MVBF Slice Integration Notes, section 9).
