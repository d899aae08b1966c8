.. ------------------------------------------------------------------
.. eco-2.rst  Func ECO pass again, with the electrical repair on
..            extracted wires
.. ------------------------------------------------------------------

=====================================================
Electrical Repair on Extracted Wires (eco-2)
=====================================================

Run eco-2 repeats the func ECO pass of run eco-1 on the same database
(``5_3_eco_shift.odb``, the shift pass of eco-1 on the routed database of
run full-1), with the electrical repair of commit 054e2ef, then fill, final
views, GDS and the whole sign-off. Nothing before the func pass ran again:
the change is in the func branch of ``flow/scripts/eco.tcl``, and the shift
pass's key was renewed by hand after checking that its key matched before
the change and that the shift branch reads none of the new lines (it
resizes no cell: 0 in eco-1's hold repair). The pass ran at 12 threads.

1 Why
=====

Sign-off of eco-1 left one open check, ``electrical``: 46 scan-enable pins
at up to 353 ps of slew at SS (limit 320 ps), all on ``net18173``, which a
placement repair buffer drives into 73 flops. The func pass's own report
listed the same pins (358 ps on its extraction) before ``repair_design``,
which then found one other net. ``repair_design`` judges each net by its
own wire estimate, and a net whose parasitics come from the extracted file
has none (EST-0027), so it sees pin loads only.

Two trials on eco-1's final database with sign-off's SS and FF parasitics:

* placement estimates read the net at 277 ps against 353 ps extracted;
  ``repair_design -slew_margin 10`` after re-reading the extracted file
  buffered eight other nets and left all 46 pins at 353 ps;
* ``rsz::repair_net_cmd`` on the one net, with a 30% margin on placement
  estimates, resized its driver and added two buffers; the pins then read
  50 ps on that estimate, and setup and hold stayed at +15.1 and +8.0 ps.

2 Change
========

The func pass now lists the nets that the extracted view puts over a slew,
capacitance or fanout limit, estimates placement parasitics, reads the
extracted file again (so the other nets keep their extracted values), and
repairs each listed net with ``ECO_SLEW_MARGIN`` (30%, which covers the
277 against 353 ps seen above). It stops with an error if a listed net is
still over a limit. A first run of the change stopped in
``check_placement``: the resized driver (BUFx5 to BUFx6f) was locked with
the old cells and overlapped its neighbour. Resized cells are now
legalized with the new ones.

3 The pass
==========

======  ===================================================  =====  ========
Pass    Edits                                                Nets   Time
======  ===================================================  =====  ========
func    1 slew buffer (``repair_design``); ``net18173``      556    2,786 s
        repaired on its own (driver BUFx5 to BUFx6f, 2
        buffers); 275 hold buffers (277 endpoints, -15.2 ps
        to +10.0 ps in the flow's view)
======  ===================================================  =====  ========

Hold repair now runs after the placement estimate, so the nets that it
splits get placement wires instead of none; it placed 275 buffers where
eco-1 placed 285. The detailed router's tool lines::

    [INFO DRT-0199]   Number of violations = 1026.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 567.
    [INFO DRT-0199]   Number of violations = 578.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:14:47, elapsed time = 00:24:27
    [INFO ANT-0002] Found 0 net violations.

4 Sign-off
==========

Before the full run, ``signoff run --only slack,electrical`` on the rebuilt
database (1,088 s) gave ``slack`` PASS (36 of 36) and ``electrical`` 13 of
14, the one miss being its pending row, under which nothing failed; the row
was removed (commit 054e2ef). ``make signoff SIGNOFF_ARGS=--record`` at
commit 054e2ef then rebuilt nothing (every key matched) and ran
``signoff run`` in both modes beside the own checks. Its closing line::

    SIGNOFF PASS mvbf_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Worst slack by mode and corner, in ns, from sign-off's timing items:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +0.015    +0.254    +0.266    +0.008   +0.009   +0.008
shift  +0.538    +0.694    +0.778    +0.008   +0.009   +0.008
=====  ========  ========  ========  =======  =======  =======

The worst setup path is the ``g_bank[7]`` accumulator
(``step_q[3]`` to ``acc_q[21]``), as in eco-1; the worst hold is a scan
input (``g_bank[7].u_bank/out_n_q[26]/SI``).

Electrical, worst pin at each corner (both modes alike):

======  ======================================================  =================
Corner  Slew (limit 320 ps)                                     Capacitance
======  ======================================================  =================
SS      309.4 ps, ``u_engine/g_slot[2].u_slot/place14123/A``    17.98 of 23.04 fF
TT      298.7 ps, ``g_bank[5].u_bank/rdata_q[111]`` SE          19.15 of 23.04 fF
FF      309.0 ps, the same pin                                  20.97 of 23.04 fF
======  ======================================================  =================

The scan-enable pins of ``net18173`` no longer appear. The worst slew is
10.6 ps under the limit, which leaves little room for a later ECO.

Other figures: routing passed in 4,423 s (0 opens of 134,799 signal nets, 0
shorts, 0 rule violations, 757,640 um of wire); DRC ran 258 rules on 143 of
the die's 714 windows with no judged marker; LVS, grid, crossings, equiv,
rtl (4 of 42,237 compare points rest on 20,000 random cycles, not on a
proof), gatesim (22 of 22), coverage and mutants passed. Power 81.5 mW at
TT on the workload run (43.9 mW of it the SRAMs' stated power); static drop
VDD 1.48% (10.4 mV), VSS 1.24% (8.7 mV) at the bump plan's feed points.
The ``antenna`` check does not apply: the kit has no antenna rules.

The own checks passed: clock report (core_clk flops 471.1 to 584.8 ps at
SS, mean 520.6, SRAMs 27.7 to 77.9 ps ahead of the mean), layout
measurements (55.3% over the L, 24.3% SLVT of 134,780 logic cells, strap
shares 13.1% and 22.1%), drop map (1.76% and 1.65%), scan flush of the
eight chains (1,964 shift cycles) and the four-state simulation.

5 Next pass
===========

* In the flow, repair the tie fanout before placement and time the shift
  clocking of the register port from one corner a session, so that the
  ECO passes have less to do.
* Reduce the 114 ps spread of core_clk at SS, which costs about 17,500 hold
  buffers on scan inputs.
* Bring the cell count toward the specification's 52,000 (107,581 at
  synthesis).
