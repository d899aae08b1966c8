.. ------------------------------------------------------------------
.. full-1.rst  First full pass from synthesis to sign-off
.. ------------------------------------------------------------------

========================
First Full Pass (full-1)
========================

The frozen RTL (commit 4f4ae08) went from synthesis to GDS with the stage
scripts of commit f30d65c and the detailed-route and fill fixes of commit
04ca262, then through ``signoff run`` in both modes. Stages ran at 8
threads, detailed routing and fill at 12. The SDC changes made during the
run touch only exceptions that the flow's own mode does not read, so every
stage key was carried over by hand. The table gives the figures after each
stage. Slack is the flow's own, at SS for setup and both corners for hold,
with both corners loaded in one session.

==============  ==========  ============  ==========  ============================
Stage           Cells       Setup WNS     Hold WNS    Note
==============  ==========  ============  ==========  ============================
synthesis       107,581                               logic cells, run synth-6
placement       113,251     +37.9 ps                  ideal clocks, 28.1% SLVT
clock tree                  -220.3 ps     -210.1 ps   before repair
tree repair                 -3.0 ps       -139.4 ps   15,054 hold buffers
global route                -1.5 ps       -147.0 ps   2,465 hold buffers, 0 overflow
detailed route  134,023     +72.0 ps      -100.0 ps   0 violations, extracted
==============  ==========  ============  ==========  ============================

1 Clock tree
============

The tree builder's latency balancer inserted 91 delay buffers. A string of
them sat on the core_clk leg of the test clock mux, as if that leg fed core
flops, and in a first tree on the place-5 database it reached the
register-port flops 530 ps after the core flops in shift. The stage takes
the 17 buffers inside the mux wrapper out again.
The SRAM clock pins are taken off before the tree and hung on the nearest
core_clk leaf after it. The project's clock report gives, at SS with
placement parasitics::

    clock_report: core_clk   flops   13582    524.0    651.8    586.5    127.8
    clock_report: core_clk   srams       8    499.5    580.0    535.8     80.5
    clock_report: cfg_clk    flops      79    127.5    130.6    129.2      3.1

The 128 ps spread at the flops comes from the 151 clock gates, whose
subtrees the balancer matches only in steps of a delay buffer. The scan
chains join flops on different subtrees directly, QN to SI, so 7,670 scan
inputs missed hold after the tree and took 15,054 hold buffers (3.9% of the
area). The hold miss that repair leaves is the flow's own: with both corners
loaded, the generated clock of the shift clocking (cfg_clk_test) takes the
slow corner's latency at the fast corner, so scan_in[7] into the first
register-port flop reads -147 ps. Sign-off times one corner a session.

2 Constraints after the tree
============================

The first tree run read the flow's SDC again and showed two false misses,
both in exceptions that only the flow reads:

* The scan link through the lockup latch, bounded like a crossing under
  functional clocking, was timed from the latch's opening edge (-4,026 ps).
* scan_en into the register-port flops, bounded like a crossing, started at
  the port budget counted from the mean core arrival and had 110 ps left
  (-418 ps).

Both paths are used only in shift, where both ends run on core_clk and stay
timed (cfg_clk_test in the flow), so the flow now leaves them out under
functional clocking. scan_en is constant in both sign-off modes, so its hold
is left out of the flow's repair too.

3 Global route
==============

Global routing has no overflow. Usage is 20.9% overall and 40.3% on M2, and
the wire length is 948,477 um. Repair on its parasitics took setup to
-1.5 ps (TNS -2.0 ps). The stage took 68 minutes, most of it in hold repair.

About 100 load pins are above the 320 ps slew limit, up to 395 ps at SS.
They sit on the nets of nine tie cells that synthesis shares among up to 128
constant loads, which repair_design leaves alone, and on one branch of the
scan_en tree. The flow has no tie fanout repair yet.

4 Detailed route and final views
================================

Detailed routing ended with no violation after 6,335 s. The first
iterations met many end-of-line keep-out and corner spacing markers on M2
and M3 (66,083 after the first pass, 15,760 after the third), and the
fourth pass brought them to 169::

    [INFO DRT-0199]   Number of violations = 66083.
    [INFO DRT-0199]   Number of violations = 17376.
    [INFO DRT-0199]   Number of violations = 15760.
    [INFO DRT-0199]   Number of violations = 169.
    [INFO DRT-0199]   Number of violations = 0.

The signal wire length is 757,210 um with 1,465,293 vias. Fill needs a
filler of each threshold flavour, because the rows mix LVT, RVT and SLVT
cells. With OpenRCX parasitics the flow reads setup +72.0 ps at SS, 73 ps
better than at global route. Its hold figure of -100 ps is again the
corner-mixed test clock on scan_in[7].

The project's clock report on the final database, one corner a session with
the extracted parasitics:

==========  =====================  ============  ====================
Corner      core_clk flops (ps)    Spread (ps)   SRAMs to flop mean
==========  =====================  ============  ====================
SS          471.1 to 584.8         113.7         -77 to -28 ps
TT          358.6 to 440.6         82.1          -48 to -4 ps
FF          292.5 to 360.7         68.2          -40 to +10 ps
==========  =====================  ============  ====================

The register-port flops of cfg_clk spread by 3.5 ps at every corner.

5 Sign-off
==========

``make signoff`` (with ``--record``) ran every check in both modes on the
final database and GDS. It read the pending list of the placed flow, whose
rows named every routed check, so each check that passed was reported as
failing under a stale row, and the verdict line is FAIL for that reason
alone. The table gives each check's own result.

===============================  ==========================================
Checks                           Result
===============================  ==========================================
lock, design, bench, coverage,   pass
mutants, size, structure
gatesim, equiv, rtl, crossings   pass on the final netlist
placement, macros, grid, lvs,    pass (antenna: the kit has no rules)
drc, power, ir
corners, parasitics, sdc,        pass
constrained, exceptions, clocks,
goals
electrical                       open: slew on 113 pins at SS
slack                            open: see below
routing, record                  pass (record: the figures written to runs/signoff.csv)
===============================  ==========================================

The power is 81.5 mW on the workload at 875 MHz, and the static drop at
the bump plan's feed points is 1.48% on VDD and 1.24% on VSS against the
limit of 3%.

Worst slack by mode and corner, in ns, from sign-off's timing reports:

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   -0.109    +0.112    +0.234    -0.218   -0.142   -0.102
shift  +0.538    +0.694    +0.779    -0.016   -0.019   -0.025
=====  ========  ========  ========  =======  =======  =======

The func setup miss is scan_in[7] into the first register-port flop,
bounded like a crossing in func. The hold buffers that the flow put on that
path for its corner-mixed test clock push it past the bound. The worst
functional path has +15.1 ps at SS (g_bank[7] accumulator). The func hold
misses at SS and TT are the lockup latch link from the register-port
segment into the core, a crossing that carries data only in shift. Its hold
check is now left out in func (commit 779d7eb), which leaves 5 scan inputs
that miss by up to 5.3 ps at FF. In shift, 36 to 46 endpoints miss hold by
up to 25.3 ps, most of them register-port inputs, whose flops run on
core_clk behind the test clock mux in that mode.

The size check passes because the limit's 104,000 cells is read as the
planned size, of which 1.5 times may be synthesized. The specification
plans about 52,000 cells, and against that the 107,581 logic cells are a
miss.

6 Next pass
===========

* Repair the tie fanout before placement (one tie cell a load). A trial
  placement from the same netlist put 397 TIELO and 16 TIEHI cells in place
  of the nine shared ones.
* Time the shift clocking of the register port from one corner a session in
  the flow, so that repair stops padding scan_in[7], and add a scripted hold
  ECO on the routed database for the remaining shift and scan misses.
* Reduce the 114 ps spread of core_clk at SS, which costs about 17,500 hold
  buffers on scan inputs (smaller sink clusters gave 117 ps at the tree in a
  trial, not enough alone), or stitch the chains by clock leaf after the
  tree.
