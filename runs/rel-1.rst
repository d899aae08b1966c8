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
at 12. With its views committed (dab61bc), its sign-off ended in SIGNOFF
PASS, and so did ``signoff run --release`` on the same build.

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
                      and the block routed again on its guides, then the
                      ECO func pass, fill, GDS and ``make -j 3 views``
4          dab61bc    the views of segment 3 committed; own checks,
                      ``signoff run --record`` and ``signoff run
                      --release`` (section 5)
=========  =========  =====================================================

Commits 5cd8f13 and aa4cc9b change only ``flow/scripts/eco.tcl`` and the
ECO settings, which no stage before the ECO passes reads. Commit bde5044
between them changes the timing model check only.

Stage times (s): synthesis 167, floorplan 4, grid 5, taps 2, scan swap 4,
global placement 427, stitching 6, placement 197, tree 159, scan order 61,
tree repair shift 105 and func 144, global route shift 641 and func 626,
detailed route 2,577, ECO shift 3,356 (segment 1) and 2,913 (segment 3),
ECO func 2,996, final 120, views 360 at three jobs, sign-off 2,503.

2 Flow Slack by Stage
=====================

The flow's own worst slack in ps, each mode in a session of its own (setup
at SS, hold at SS and FF). The final rows come from ``make worst-paths``,
one mode and corner a session, and section 6 sets them beside sign-off's.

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
ECO shift                                         1,229 hold buffers, 0 ties
ECO func, before            -0.3       +10.5      extracted, func
ECO func                    +15.0      +13.0      54 cells resized for setup,
                                                  5 slew buffers, 62 hold
                                                  buffers (flow view)
final, func at SS           +14.0      +34.2      final extraction
final, func at FF           +262.2     +9.7       final extraction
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

5 Sign-off
==========

With the views of the final database committed (dab61bc), ``make
signoff`` found every stage up to date by its key, as at the end of
segment 3, and ran the own checks. Between 189723f and dab61bc only the
ECO script and settings, the timing model check, the committed views and
documents changed; no stage before the ECO passes reads any of them.

The first call, ``make signoff SIGNOFF_ARGS="--record --release"``, ran
the own checks and stopped sign-off at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``. The two runs were therefore made apart, with the command line that
``make signoff`` uses (``signoff run signoff/mvbf_slice.toml -j 8 --record
--out build/signoff/mvbf_slice``), and then ``--release -j 4`` into its
own output folder. The own checks of that first call are the ones listed
below; they read the same build.

``signoff run --record`` (2,503 s)::

    SIGNOFF PASS mvbf_slice: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

``signoff run --release`` (3,038 s at 4 cores)::

    SIGNOFF PASS mvbf_slice: 30 passed; not applicable: frozen, antenna,
    levels, faults

The release run compared its 22 figures with the record just written
(``record`` 22 of 22). ``lock`` passed with the locked limits in place
(2 of 2), ``rebuilt`` passed on all 16 committed views, and the pending
list is empty. The goals passed: ``die_area_um2`` 69,718 (at most 69,720)
and 9.9995 cycles a pixel and element. Coverage is 99.5% of lines and
91.4% of branches; the mutant draw caught 30 of 30 and 18 of 20 control
mutants (the two survivors are listed in the README).

The own checks of the specification on the final database::

    clock-report pass      spread at the flops, section 7
    layout-metrics pass    utilization 53.9% over the L (51.9% at
                           synthesis), SLVT 26.6% of 121,197 logic
                           cells, straps M6 13.1% and M7 22.1% of the
                           tracks over the L
    ir-final pass          VDD 12.98 mV (1.85%), VSS 11.92 mV (1.70%),
                           vectorless, SRAMs at 3 mW each
    scan-flush pass        8 chains, 13,661 flops, 1,964 shift cycles;
                           chains of 1,707 to 1,708 flops, the lockup
                           latch in chain 7
    four-state pass        ID 0x4d560104 after 4 cfg cycles, no control
                           output unknown after reset
    timing-model pass      392 port checks in each of func and shift at
                           SS and FF, every one within 3 ps + 2% of its
                           path delay (worst 0.43 of the tolerance at SS,
                           0.25 at FF)

``make timing-model-selftest`` on the same views caught all seven planted
faults and passed the real model. From the check's tables, the model is
optimistic by at most 2.7 ps of hold (``scan_in[7]``, func, SS) and 2.2 ps
of setup (``s_axis_tdata[0]``, func, SS) against the flat layout. Flat timing across a hierarchy does not apply:
the slice is a single level.

6 Figures Against Full-2
========================

Figures of the signed-off layouts of full-2 and rel-1, each from its own
``make signoff`` and own checks.

=================================  ========================  ========================
Figure                             full-2 (7085293)          rel-1 (dab61bc)
=================================  ========================  ========================
Logic cells in the layout          122,459                   121,197
Hold buffers                       4,715                     3,484
Repair buffers (placement, route)  5,571                     5,541
Clock buffers and loads            3,529, and 479 trim       3,529, and 479 trim
                                   buffers                   buffers
Tie cells replaced by the ECO      0                         0
core_clk spread SS / TT / FF       70.9 / 47.8 / 35.3 ps     70.2 / 47.4 / 40.4 ps
Setup WNS func SS / shift SS       +17.6 / +513.6 ps         +17.2 / +513.9 ps
Hold WNS SS / TT / FF              +14.2 / +15.2 / +6.5 ps   +33.3 / +19.4 / +9.8 ps
Worst slew (limit 320 ps)          301.6 ps                  317.6 ps
Worst load (limit 23.04 fF)        19.26 fF                  18.81 fF
Power, workload at TT              83.7 mW (43.9 SRAM,       83.7 mW (43.9 SRAM,
                                   13.6 clock)               13.6 clock)
Static drop VDD / VSS              1.48% / 1.25%             1.48% / 1.25%
Own drop estimate VDD / VSS        1.86% / 1.71%             1.85% / 1.70%
Strap share M6 / M7                13.1% / 22.1%             13.1% / 22.1%
SLVT share                         26.3%                     26.6%
Utilization over the L             54.1%                     53.9%
Wire                               767,409 um                765,621 um, 1,429,562
                                                             vias
Routing, DRC, LVS                  passed                    passed (0 opens of
                                                             121,552 signal nets, 0
                                                             shorts, 0 violations;
                                                             258 rules on 143 of 714
                                                             windows)
Detailed route / ECO passes        2,522 / 2,869 + 3,359 s   2,577 / 2,913 + 2,996 s
Sign-off run                       2,324 s                   2,503 s (``--release``
                                                             3,038 s at 4 cores)
=================================  ========================  ========================

The cell counts by kind are from ``make cell-kinds`` on the final database
(logic 108,090 with the tree's 479 trim buffers, repair 5,541, hold 3,484,
clock 3,529, port 182, tie 354, scan 17). The synthesized netlist has
107,573 logic cells as ``size`` counts them (107,581 in the count of
``make count``). The worst slew is on ``u_engine/g_slot[0].u_slot/place13434/A``
at SS, an input of a placement buffer, 2.4 ps under the limit. Hold at SS
and TT gained most: full-2's worst SS hold path (``u_cov/sample_q[35]`` into
``u_cov/g_lag[1].u_mult/a_q[16]``, +14.2 ps) was under the ECO's 13 ps
margin on the ECO's own view and got its buffer.

The flow against sign-off at the final database, worst slack in ps (the
flow's figures from ``make worst-paths`` with the flow's own extraction,
one mode and corner a session):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, flow  Setup,       Hold, flow   Hold,
                             sign-off                  sign-off
======  ======  ===========  ===========  ===========  ===========
func    SS      +14.0        +17.2        +34.2        +33.3
func    TT      +214.0       +234.5       +20.1        +19.4
func    FF      +262.2       +260.7       +9.7         +9.8
shift   SS      +489.4       +513.9       +34.2        +33.3
shift   TT      +654.7       +677.6       +20.1        +19.4
shift   FF      +773.1       +770.7       +9.7         +9.8
======  ======  ===========  ===========  ===========  ===========

Hold agrees within 0.9 ps at every corner, and setup at SS reads 3.2 ps
lower in the flow (8.9 ps in full-2). The ECO func pass judged setup to
+15.0 ps on its own view, where changed nets carry placement estimates,
and the final extraction gave back 1.0 ps of it. The setup margin of
+15.1 ps kept from eco-2 holds in sign-off (+17.2 ps) but not quite in the
flow's own final view (+14.0 ps). The hold margin of +8.0 ps holds in both
(+9.8 ps in sign-off).

7 Clock Spread and the SRAM Clock Pins
======================================

``make clock-report`` on the final database, extracted wires, one corner a
session (own check of ``make signoff``):

======  ========================  ==========  ====================  ==========
Corner  core_clk flops (ps)       Spread      SRAM clock pins (ps)  full-2
                                  (ps)        from the flop mean    spread
======  ========================  ==========  ====================  ==========
SS      518.3 to 588.5, mean      70.2        -74.3 to -22.9        70.9
        544.9
TT      389.6 to 437.0, mean      47.4        -58.2 to -19.5        47.8
        410.8
FF      316.9 to 357.2, mean      40.4        -49.6 to -17.8        35.3
        335.3
======  ========================  ==========  ====================  ==========

The register-port flops of cfg_clk spread by 2.9 to 3.1 ps. The tree is
built by the same stage and settings as full-2's, and its spread is the
same within 1 ps at SS and TT; the aim of about 50 ps at SS stays missed,
for the reason given in the record of run full-2 (section 4.2): the tree
builder balances the 151 clock-gate subtrees on its own estimate after its
trim, and the routed tree departs from it. The SRAM clock pins lead the
flop mean on purpose (MVBF Slice Specification, section 10), 23 to 74 ps at
SS.

8 ECO Passes
============

===========  ==============================================  =====  ========
Pass         Edits                                           Nets   Time
===========  ==============================================  =====  ========
shift        1,229 hold buffers (1,305 endpoints under       2,428  2,913 s
             13 ps), 0 shared ties
func         5 slew buffers (``repair_design``, 4 nets), 54  294    2,996 s
             cells resized for setup (52 threshold swaps,
             2 upsized, 2 pin swaps), 62 hold buffers (73
             endpoints under 13 ps)
===========  ==============================================  =====  ========

After its edits each pass destroyed every signal and clock wire and routed
the whole block again on its guides: 68,151 violations to 0 in ten
iterations in the shift pass, 67,817 to 0 in the func pass, with no
DRT-1231. Every change of both passes, with its cell, old cell and place,
is in the change lists of run rel-1 (``runs/rel-1.eco_shift.changes`` and
``runs/rel-1.eco_func.changes``, copied from the build's reports).

9 Worst Paths
=============

The ten worst paths of each mode, corner and check over all path groups,
from ``make worst-paths`` on the final database (flow extraction, slack in
ps, start to end; ``scripts/worst_paths_summary.py``)::

    func SS setup:
            +14.0  u_cov/sample_q[0]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[31]$_DFF_P_/D
            +14.7  u_cov/sample_q[34]$_DFF_P_/QN  ->  u_cov/g_lag[2].u_mult/a_q[31]$_DFF_P_/D
            +19.9  g_bank[7].u_bank/step_q[1]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/acc_q[21]$_DFF_P_/D
            +20.7  g_bank[0].u_bank/step_q[3]$_SDFFE_PP0P_/QN  ->  g_bank[0].u_bank/out_n_q[43]$_DFF_P_/D
            +20.8  g_bank[0].u_bank/step_q[3]$_SDFFE_PP0P_/QN  ->  g_bank[0].u_bank/out_n_q[27]$_DFF_P_/D
            +20.9  u_cov/sample_q[66]$_DFF_P_/QN  ->  u_cov/g_lag[3].u_mult/a_q[31]$_DFF_P_/D
            +21.3  u_cov/sample_q[50]$_DFF_P_/QN  ->  u_cov/g_lag[2].u_mult/b_q[29]$_DFF_P_/D
            +23.5  u_cov/sample_q[86]$_DFF_P_/QN  ->  u_cov/g_lag[3].u_mult/b_q[29]$_DFF_P_/D
            +23.7  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/acc_q[18]$_DFF_P_/D
            +23.8  u_cov/base_q[2]$_DFF_P_/QN  ->  u_cov/g_lag[2].u_mult/a_q[30]$_DFF_P_/D
    func SS hold:
            +34.2  u_engine/g_slot[2].u_slot/g_loc[5].genblk1.g_real.real_part[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[2].u_slot/g_loc[9].genblk1.g_real.real_part[16]$_DFFE_PP_/SI
            +35.0  u_regs/active_inverted[237]$_DFF_P_/QN  ->  u_regs/active_inverted[559]$_DFF_P_/SI
            +35.4  u_engine/g_slot[3].u_slot/z[61]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[82]$_DFFE_PP_/SI
            +36.0  g_bank[2].u_bank/out_n_q[26]$_DFF_P_/QN  ->  g_bank[2].u_bank/out_n_q[61]$_DFF_P_/SI
            +36.0  u_engine/u_scaler/high_carry_im_2[14]$_DFF_P_/QN  ->  u_engine/u_scaler/high_sum_im_2[14]$_DFF_P_/SI
            +36.1  u_cov/sample_q[475]$_DFF_P_/QN  ->  u_cov/sample_q[425]$_DFF_P_/SI
            +36.2  g_bank[3].u_bank/even_frac_q[4]$_DFFE_PP_/QN  ->  g_bank[3].u_bank/even_frac_q[5]$_DFFE_PP_/SI
            +36.2  u_engine/g_slot[3].u_slot/g_loc[11].genblk1.g_complex.data[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/g_loc[6].genblk1.g_complex.data[16]$_DFFE_PP_/SI
            +36.4  u_regs/active_inverted[32]$_DFF_P_/QN  ->  u_regs/active_inverted[240]$_DFF_P_/SI
            +36.4  u_regs/g_angle[13].sin_value[1]$_DFF_P_/QN  ->  u_regs/g_angle[5].sin_value[7]$_DFF_P_/SI
    func TT setup:
           +214.0  m_axis_tready  ->  u_out/u_gate_port/u_icg/ENA
           +268.6  m_axis_tready  ->  u_out/count_q[0]$_SDFF_PP0_/D
           +273.8  m_axis_tready  ->  u_out/ready_q$_SDFF_PP0_/D
           +275.6  m_axis_tready  ->  u_out/read_q[1]$_SDFFE_PP0P_/D
           +275.7  m_axis_tready  ->  u_out/count_q[2]$_SDFF_PP0_/D
           +280.5  m_axis_tready  ->  u_out/count_q[1]$_SDFF_PP0_/D
           +286.8  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
           +296.4  m_axis_tready  ->  u_out/read_q[0]$_SDFFE_PP0P_/D
           +308.4  u_cov/sample_q[0]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[31]$_DFF_P_/D
           +310.2  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[27]$_DFF_P_/D
    func TT hold:
            +20.1  u_engine/g_slot[2].u_slot/g_loc[5].genblk1.g_real.real_part[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[2].u_slot/g_loc[9].genblk1.g_real.real_part[16]$_DFFE_PP_/SI
            +20.2  u_regs/active_inverted[280]$_DFF_P_/QN  ->  u_regs/active_inverted[408]$_DFF_P_/SI
            +20.3  u_regs/active_inverted[32]$_DFF_P_/QN  ->  u_regs/active_inverted[240]$_DFF_P_/SI
            +20.5  g_bank[6].u_bank/rdata_q[29]$_DFF_P_/QN  ->  g_bank[6].u_bank/rdata_q[28]$_DFF_P_/SI
            +20.5  u_delay/base0_ring_q[170]$_DFF_P_/QN  ->  u_delay/base0_ring_q[119]$_DFF_P_/SI
            +20.6  g_bank[2].u_bank/out_n_q[26]$_DFF_P_/QN  ->  g_bank[2].u_bank/out_n_q[61]$_DFF_P_/SI
            +20.6  u_engine/g_slot[3].u_slot/z[61]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[82]$_DFFE_PP_/SI
            +20.7  g_bank[1].u_bank/out_n_q[26]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[29]$_DFF_P_/SI
            +20.7  u_delay/base0_ring_q[21]$_DFF_P_/QN  ->  u_delay/base0_ring_q[41]$_DFF_P_/SI
            +20.7  u_delay/delay_ring_q[286]$_DFF_P_/QN  ->  u_delay/delay_ring_q[186]$_DFF_P_/SI
    func FF setup:
           +262.2  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
           +313.2  m_axis_tready  ->  u_out/u_gate_port/u_icg/ENA
           +354.8  m_axis_tready  ->  u_out/count_q[0]$_SDFF_PP0_/D
           +359.9  m_axis_tready  ->  u_out/read_q[1]$_SDFFE_PP0P_/D
           +360.1  m_axis_tready  ->  u_out/ready_q$_SDFF_PP0_/D
           +362.2  m_axis_tready  ->  u_out/count_q[2]$_SDFF_PP0_/D
           +365.0  m_axis_tready  ->  u_out/count_q[1]$_SDFF_PP0_/D
           +376.9  m_axis_tready  ->  u_out/read_q[0]$_SDFFE_PP0P_/D
           +393.4  m_axis_tready  ->  u_out/m_axis_tvalid$_SDFFE_PP0P_/D
           +414.2  u_core_rst_sync/stage2_q$_DFF_P_/QN  ->  m_axis_tvalid
    func FF hold:
             +9.7  u_regs/g_angle[13].cos_value[5]$_DFF_P_/QN  ->  u_regs/active_inverted[469]$_DFF_P_/D
            +11.9  u_engine/g_slot[2].u_slot/g_loc[5].genblk1.g_real.real_part[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[2].u_slot/g_loc[9].genblk1.g_real.real_part[16]$_DFFE_PP_/SI
            +12.0  u_delay/base0_ring_q[189]$_DFF_P_/QN  ->  u_delay/base0_ring_q[173]$_DFF_P_/D
            +12.0  u_regs/g_geometry[0].value[27]$_DFF_P_/QN  ->  u_regs/active_inverted[539]$_DFF_P_/D
            +12.2  u_delay/base0_ring_q[170]$_DFF_P_/QN  ->  u_delay/base0_ring_q[119]$_DFF_P_/SI
            +12.3  u_delay/base0_ring_q[139]$_DFF_P_/QN  ->  u_delay/base0_ring_q[123]$_DFF_P_/D
            +12.3  u_packer/beat_data_q[28]$_DFFE_PP_/QN  ->  u_packer/g_store[2].high_q[28]$_DFF_P_/D
            +12.4  u_apply/acc_q[23]$_DFF_P_/QN  ->  u_apply/wa_data[3]$_SDFF_PP0_/D
            +12.4  u_packer/beat_data_q[28]$_DFFE_PP_/QN  ->  u_packer/g_store[2].low_q[28]$_DFF_P_/D
            +12.4  u_regs/g_geometry[0].value[27]$_DFF_P_/QN  ->  u_regs/xack_rdata[27]$_SDFFCE_PN0P_/D
    shift SS setup:
           +489.4  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
           +489.8  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
          +4774.2  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
          +4949.2  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
          +5396.0  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
          +5396.0  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
          +5396.7  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
          +5397.8  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
          +5399.8  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
          +5400.8  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift SS hold:
            +34.2  u_engine/g_slot[2].u_slot/g_loc[5].genblk1.g_real.real_part[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[2].u_slot/g_loc[9].genblk1.g_real.real_part[16]$_DFFE_PP_/SI
            +35.0  u_regs/active_inverted[237]$_DFF_P_/QN  ->  u_regs/active_inverted[559]$_DFF_P_/SI
            +35.4  u_engine/g_slot[3].u_slot/z[61]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[82]$_DFFE_PP_/SI
            +36.0  g_bank[2].u_bank/out_n_q[26]$_DFF_P_/QN  ->  g_bank[2].u_bank/out_n_q[61]$_DFF_P_/SI
            +36.0  u_engine/u_scaler/high_carry_im_2[14]$_DFF_P_/QN  ->  u_engine/u_scaler/high_sum_im_2[14]$_DFF_P_/SI
            +36.1  u_cov/sample_q[475]$_DFF_P_/QN  ->  u_cov/sample_q[425]$_DFF_P_/SI
            +36.2  g_bank[3].u_bank/even_frac_q[4]$_DFFE_PP_/QN  ->  g_bank[3].u_bank/even_frac_q[5]$_DFFE_PP_/SI
            +36.2  u_engine/g_slot[3].u_slot/g_loc[11].genblk1.g_complex.data[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/g_loc[6].genblk1.g_complex.data[16]$_DFFE_PP_/SI
            +36.4  u_regs/active_inverted[32]$_DFF_P_/QN  ->  u_regs/active_inverted[240]$_DFF_P_/SI
            +36.4  u_regs/g_angle[13].sin_value[1]$_DFF_P_/QN  ->  u_regs/g_angle[5].sin_value[7]$_DFF_P_/SI
    shift TT setup:
           +654.7  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
           +655.6  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
          +4844.0  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
          +4941.6  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
          +5571.0  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
          +5571.6  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
          +5571.7  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
          +5572.7  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
          +5574.8  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
          +5575.9  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift TT hold:
            +20.1  u_engine/g_slot[2].u_slot/g_loc[5].genblk1.g_real.real_part[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[2].u_slot/g_loc[9].genblk1.g_real.real_part[16]$_DFFE_PP_/SI
            +20.2  u_regs/active_inverted[280]$_DFF_P_/QN  ->  u_regs/active_inverted[408]$_DFF_P_/SI
            +20.3  u_regs/active_inverted[32]$_DFF_P_/QN  ->  u_regs/active_inverted[240]$_DFF_P_/SI
            +20.5  g_bank[6].u_bank/rdata_q[29]$_DFF_P_/QN  ->  g_bank[6].u_bank/rdata_q[28]$_DFF_P_/SI
            +20.5  u_delay/base0_ring_q[170]$_DFF_P_/QN  ->  u_delay/base0_ring_q[119]$_DFF_P_/SI
            +20.6  g_bank[2].u_bank/out_n_q[26]$_DFF_P_/QN  ->  g_bank[2].u_bank/out_n_q[61]$_DFF_P_/SI
            +20.6  u_engine/g_slot[3].u_slot/z[61]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[82]$_DFFE_PP_/SI
            +20.7  g_bank[1].u_bank/out_n_q[26]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[29]$_DFF_P_/SI
            +20.7  u_delay/base0_ring_q[21]$_DFF_P_/QN  ->  u_delay/base0_ring_q[41]$_DFF_P_/SI
            +20.7  u_delay/delay_ring_q[286]$_DFF_P_/QN  ->  u_delay/delay_ring_q[186]$_DFF_P_/SI
    shift FF setup:
           +773.1  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
           +773.2  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
          +4878.4  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
          +4942.1  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
          +5689.4  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
          +5690.1  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
          +5690.6  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
          +5691.2  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
          +5693.4  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
          +5694.7  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift FF hold:
             +9.7  u_regs/g_angle[13].cos_value[5]$_DFF_P_/QN  ->  u_regs/active_inverted[469]$_DFF_P_/D
            +11.9  u_engine/g_slot[2].u_slot/g_loc[5].genblk1.g_real.real_part[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[2].u_slot/g_loc[9].genblk1.g_real.real_part[16]$_DFFE_PP_/SI
            +12.0  u_delay/base0_ring_q[189]$_DFF_P_/QN  ->  u_delay/base0_ring_q[173]$_DFF_P_/D
            +12.0  u_regs/g_geometry[0].value[27]$_DFF_P_/QN  ->  u_regs/active_inverted[539]$_DFF_P_/D
            +12.2  u_delay/base0_ring_q[170]$_DFF_P_/QN  ->  u_delay/base0_ring_q[119]$_DFF_P_/SI
            +12.3  u_delay/base0_ring_q[139]$_DFF_P_/QN  ->  u_delay/base0_ring_q[123]$_DFF_P_/D
            +12.3  u_packer/beat_data_q[28]$_DFFE_PP_/QN  ->  u_packer/g_store[2].high_q[28]$_DFF_P_/D
            +12.4  u_apply/acc_q[23]$_DFF_P_/QN  ->  u_apply/wa_data[3]$_SDFF_PP0_/D
            +12.4  u_packer/beat_data_q[28]$_DFFE_PP_/QN  ->  u_packer/g_store[2].low_q[28]$_DFF_P_/D
            +12.4  u_regs/g_geometry[0].value[27]$_DFF_P_/QN  ->  u_regs/xack_rdata[27]$_SDFFCE_PN0P_/D

10 Open
=======

* Release 1.0 needs a single clean ``make signoff`` of one commit. Rel-1
  ran in four segments, and its ECO shift pass ran three times.
* The hold buffer aim (3,484 against under 3,000) and the spread aim
  (70.2 ps at SS against about 50 ps) are missed (sections 4 and 7).
* The flow's own final setup at SS (+14.0 ps) is under the +15.1 ps
  margin, although sign-off reads +17.2 ps. The worst slew, 317.6 ps, is
  2.4 ps under its limit.
* A clean checkout at another path reproduces the stages of rel-1 through
  global route (the same buffer counts and slacks in every log), but its
  synthesized netlist carries the checkout's path in 22,387 source
  attributes and 523 net names, so its stage keys from placement on differ
  from rel-1's.
