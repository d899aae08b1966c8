.. ------------------------------------------------------------------
.. full-4.rst  Clean run of the flow after release 1.0, to sign-off
.. ------------------------------------------------------------------

==================
Clean Run (full-4)
==================

Run full-4 took the frozen RTL (commit 4f4ae08) from synthesis to GDS, the
hand-off views and sign-off in an empty build folder, with the flow after
release 1.0: hold repair with the kit's delay cells, ECO passes whose
incremental global route keeps overflow, and the last ECO stage that swaps
thresholds on the final route. It ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

with the locked limits in place and the pending list empty.

1 How It Ran
============

Run full-3, the first clean run of this flow, reached the ECO func pass
over two sessions; its build folder did not survive to this session, so
its ECO func pass, final stage and sign-off never ran. Full-4 started
again from synthesis in a fresh clone of commit eadaf57 with an empty
build folder and the locked limits beside it, at the pinned thread counts
(stages 8, detailed route and ECO passes 12, sign-off 8 jobs). During
synthesis the clone was brought to commit 7115876, which changes only the
ECO passes' message on the congestion report (below); that file enters
only the ECO passes' keys, and they ran after the change.

=========  =========  =====================================================
Segment    Commit     What happened
=========  =========  =====================================================
1          7115876    ``make signoff SIGNOFF_ARGS=--record`` from synthesis
                      to the views, stopped once the views were built,
                      since the committed views were rel-3's
2          7f56fd5    the views of segment 1 committed; the same call
                      again, every stage up to date by its key, then the
                      own checks and ``signoff run``
=========  =========  =====================================================

Every stage through detailed routing repeats full-3's figures: the same
1,304, 1, 139 and 40 hold cells, the same setup and hold after each repair,
0 route violations, and in the ECO shift pass the same 730 hold cells and
an overflow of 1 on one M3 edge in its incremental global route.
The ECO func pass's incremental global route ended without overflow.

Commit 7115876: in full-3 the ECO shift pass printed "0 congestion markers"
because the incremental global route wrote no congestion report, so the
figure was a silent zero. The pass now says that no report was written and
points to the route's own overflow table in its log, which reads a total
overflow of 1 (0 horizontal, 1 vertical) in the shift pass of full-4 and
0 in its func pass.

Stage times (s):

====================  ======  ====================  ======
Stage                 Time    Stage                 Time
====================  ======  ====================  ======
synthesis             225     global route shift    609
global placement      502     global route func     683
detailed placement    224     detailed route        2,971
clock tree            198     ECO shift             3,161
scan order            74      ECO func              3,332
tree repair shift     120     threshold swap        368
tree repair func      161     final                 128
views                 1,056   sign-off              2,820
====================  ======  ====================  ======

Floorplan, grid, taps, scan swap and stitching took 4, 5, 2, 4 and 7 s.
A clean CI run of commit 7115876 shared the machine during synthesis and
global placement. Segment 1 ran from 16:17 to 20:09 UTC on 2026-12-24 and
segment 2 from 20:09 to 20:57; the sign-off time is segment 2's, most of it
the ``routing`` check (2,809 s), with the own checks beside it.

2 Flow Slack by Stage
=====================

The flow's own worst slack in ps, each mode in a session of its own, setup
at SS and hold at SS and FF. Placement and the repairs up to global route
read estimated wires, the ECO passes the extraction of the database they
start from.

==========================  =========  =========  ===========================
Stage                       Setup      Hold       Note
==========================  =========  =========  ===========================
placement                   +41.0                 ideal clocks
tree repair shift, before   +499.1     -42.5      shift
tree repair shift, after    +504.5     +7.4       1,304 hold cells
tree repair func, before    -32.3      +7.4       func
tree repair func, after     +0.5       +7.4       7 setup buffers, 1 hold
                                                  cell
global route shift, before  +491.3     -0.6       shift
global route shift, after   +482.3     +6.0       139 hold cells
global route func, before   -46.1      +7.9       func
global route func, after    -0.8       +10.0      61 setup buffers, 224 cells
                                                  resized, 40 hold cells
ECO shift, before           +509.9     -2.5       extracted, shift
ECO shift                                         730 hold cells, 0 ties
ECO func, before            +9.2       +11.7      extracted, func
ECO func                    +15.1      +13.0      4 slew buffers, 2 cells
                                                  resized and 1 pin swap
                                                  for setup, 66 hold cells
                                                  (the pass's own view)
threshold swap, before      +0.6       +11.1      extraction of the ECO
                                                  func route, func
threshold swap, after       +17.9      +11.1      4 cells swapped, no cell
                                                  moved, no wire changed
==========================  =========  =========  ===========================

The threshold-swap stage reads the extraction of the route that the ECO
func pass made, where that pass's own figure (+15.1 ps) still carried the
previous route's extraction on the nets it did not touch; on the new
extraction the flow reads +0.6 ps, and the swap of four cells to SLVT on
the worst paths (``runs/full-4.eco_vt.changes``) brings it to +17.9 ps.

The final stage's own report (``logs/final.log``) times the flow's combined
view with both corners and one extraction in one session and prints
-37.3 ps of hold, as it did in full-2; it is not a sign-off mode figure and
is left out here (the record of run full-2, section 2).

The flow against sign-off at the final database, worst slack in ps:

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, flow  Setup,       Hold, flow   Hold,
                             sign-off                  sign-off
======  ======  ===========  ===========  ===========  ===========
func    SS      +17.9        +19.9        +34.6        +34.1
func    TT      +193.5       +209.5       +20.3        +20.2
func    FF      +262.1       +260.8       +11.1        +11.2
shift   SS      +493.5       +519.1       +34.6        +34.1
shift   TT      +660.1       +681.1       +20.3        +20.2
shift   FF      +774.1       +770.2       +11.1        +11.2
======  ======  ===========  ===========  ===========  ===========

The flow's figures come from ``make worst-paths`` on the final database
with the flow's own extraction, one mode and corner a session. Hold agrees
with sign-off within 0.5 ps at every corner and func setup at SS within
2.0 ps; the setup figures of the shift mode and of the faster corners, far
from their bounds, differ by up to 26 ps.

3 Before and After
==================

Figures of the signed-off layouts of eco-2 (full-1's routed database with
two ECO passes), rel-3 (release 1.0) and full-4. Slacks, slews, power,
drop and wire are sign-off's; cell counts are ``make cell-kinds``; spread,
utilization, SLVT and strap shares and the own drop estimate are the own
checks of ``make signoff``.

=================================  ===============  ===============  ===============
Figure                             eco-2 (054e2ef)  rel-3 (ed303a4)  full-4 (7f56fd5)
=================================  ===============  ===============  ===============
Logic cells in the layout          134,780          121,218          119,990
Hold cells                         17,938           3,502 BUFx2      2,280 HB4xp67
Repair buffers (placement, route)  not counted      5,543            5,538
Clock cells                        not counted      3,529            3,529
Ties replaced by the ECO           354              0                0
core_clk spread SS / TT / FF (ps)  113.7 / 82.1 /   70.4 / 47.7 /    70.9 / 47.8 /
                                   68.2             39.9             37.8
Setup WNS func SS / TT / FF (ps)   +15.1 / n. r. /  +9.5 / +233.9 /  +19.9 / +209.5 /
                                   n. r.            +263.1           +260.8
Setup WNS shift SS (ps)            +538             n. r.            +519.1
Hold WNS SS / TT / FF (ps)         +8.0 / +9.2 /    +34.0 / +20.0 /  +34.1 / +20.2 /
                                   +8.1             +8.6             +11.2
Worst slew (limit 320 ps)          309.4            317.4            306.8
Worst load (limit 23.04 fF)        20.97            19.08            19.15
Power, workload at TT (mW)         81.5             83.66            83.58
Static drop VDD / VSS              1.48% / 1.24%    1.48% / 1.25%    1.48% / 1.25%
Own drop estimate VDD / VSS        1.76% / 1.65%    1.85% / 1.70%    1.84% / 1.69%
Strap share M6 / M7                13.1% / 22.1%    13.1% / 22.1%    13.1% / 22.1%
SLVT share                         24.3%            26.6%            26.9%
Utilization over the L             55.3%            53.9%            53.9%
Cell area (um2)                    not recorded     16,969.1         16,945.9
Wire (um), vias                    757,640          765,696,         765,285,
                                                    1,430,474        1,423,842
Routing, DRC, LVS                  passed           passed           passed (0 opens
                                                                     of 120,345 nets,
                                                                     0 shorts, 0
                                                                     violations; 258
                                                                     rules on 143
                                                                     windows)
Detailed route, ECO shift,         6,335 (full-1),  6,027, 5,913,    2,971, 3,161,
ECO func (s)                       3,084 (eco-1),   6,743            3,332
                                   2,786
=================================  ===============  ===============  ===============

"n. r." marks a figure that the record of that run does not give. Rel-3's
times were taken on a slower machine shared with other runs (the record of
release 1.0). The hold cells of full-4 are HB4xp67 delay cells (0.102 um2
each) where rel-3's were BUFx2 (0.073 um2): 2,280 of them take 233 um2
against rel-3's 255 um2.

4 The Closure Classes
=====================

4.1 Hold cells
--------------

=====================  ======  ======  ======
Stage                  eco-2   rel-3   full-4
=====================  ======  ======  ======
tree repair shift      15,054  1,725   1,304
tree repair func       0       0       1
global route shift     2,465   404     139
global route func      (in     64      40
                       above)
ECO shift              about   1,219   730
                       430
ECO func               (in     90      66
                       above)
Total                  17,938  3,502   2,280
=====================  ======  ======  ======

The aim of under 3,000 is met. The causes, in the order they were
removed: repair of one mode a session, which took the corner-mixed test
clock out of the repair (full-2); the tree repair reading the clock wires
on M5 as the tree builder lays them (rel-1); and the kit's delay cells,
which the dont-use pattern for weak drives had barred (the record of run
hold-1). The ECO shift pass still adds 730 cells on the extracted wires:
it found 821 endpoints under its 13 ps margin, the worst at -2.5 ps, most
of them scan links within one clock leaf that keep 16 to 20 ps at FF on
the estimate of global route and lose a few ps to the routed wires.

4.2 Clock spread and the SRAM clock pins
----------------------------------------

``make clock-report`` on the final database, extracted wires, one corner a
session (own check of ``make signoff``):

======  ===========================  ======  ===========================
Corner  core_clk flops (ps)          Spread  SRAM clock pins from the
                                     (ps)    flop mean (ps)
======  ===========================  ======  ===========================
SS      516.2 to 587.1, mean 543.0   70.9    -75.4 to -22.2
TT      387.7 to 435.4, mean 408.9   47.8    -58.9 to -18.9
FF      315.1 to 352.9, mean 333.4   37.8    -49.8 to -17.1
======  ===========================  ======  ===========================

The tree stage is the one of release 1.0, so the spread repeats rel-3's
within 0.5 ps at SS. The aim of about 50 ps at SS is missed after three
tries: the tree of full-2 (113.7 to 70.9 ps), and the trials tree-1 and
tree-2, which met it on the tree's estimate but put one SRAM clock late
and cost hold cells, so neither is in the flow (the records of runs tree-1
and tree-2). What limits it is the trim: the tree stage saves a tree that
spreads over 80 ps at SS on its own estimate where its trim reports 26 ps:
the SRAM clock drivers, tapped after the trim, add 19 ps, and the
legalization or the trim's timing session the remaining 35 ps, which no
run has split yet. The SRAM clock pins lead the flop
mean on purpose (MVBF Slice Specification, section 10): the macro inputs
need 50 ps of hold at every corner, and the paths into and out of the
macros have setup to spare.

4.3 Tie cells
-------------

Placement gives each constant pin its own tie (346 TIELO and 8 TIEHI, one
load each), and the ECO shift pass found no shared tie and replaced none.

4.4 Electrical
--------------

``scan_en`` and ``test_mode`` are buffered as trees at placement with a 30%
slew margin and reach no limit later. The class is not closed: on the
extracted wires of the routed database the ECO func pass read pins over
the 320 ps slew limit at SS in and beside engine slot 1, the worst at
373.6 ps (``u_engine/g_slot[1].u_slot/place13613/A``, a load of
``u_engine/_00052_``), and its repair inserted four buffers in three nets.
``u_engine/_00052_`` is the net that full-2 named (NOR2x2, 16 loads,
routed 1.6 times its pin box with 126 vias; the record of run full-2,
section 4.4): the flow before routing does not yet size a weak driver on a
long net with many loads for the detour and via stacks of the routed
wire. After the ECO passes the
worst slew is 306.8 ps at SS (``u_engine/g_slot[0].u_slot/place13434/A``).

4.5 Margins
-----------

Setup in func at SS is +19.9 ps in sign-off and +17.9 ps on the flow's own
extraction, above the +15.1 ps kept from eco-2, and hold is +11.2 ps at FF
against +8.0 ps. Release 1.0 had +9.5 ps and +8.6 ps. The threshold-swap
stage gave the setup back without moving a cell: four swaps, no wire
changed, the extraction still valid.

5 ECO Passes
============

================  ==============================================  =====  ========
Pass              Edits                                           Nets   Time
================  ==============================================  =====  ========
shift             730 HB4xp67 hold cells (821 endpoints under     1,449  3,161 s
                  13 ps), 0 shared ties
func              4 slew buffers in 3 nets, 2 cells swapped to    144    3,332 s
                  SLVT and 1 pin swap for setup, 66 HB4xp67 hold
                  cells
threshold swap    4 cells swapped to SLVT on the final route      0      368 s
================  ==============================================  =====  ========

Each of the two ECO passes destroyed every wire and routed the whole block
again on its guides, to 0 violations. Every change is in
``runs/full-4.eco_shift.changes``, ``runs/full-4.eco_func.changes`` and
``runs/full-4.eco_vt.changes``, copied from the build's reports with the
cell, the master (and the old master of a resize) and the location.

6 Worst Paths
=============

The ten worst paths of each mode, corner and check, from ``make
worst-paths`` on the final database (flow extraction, slack in ps, start to
end)::

    func SS setup:
            +17.9  u_cov/sample_q[34]$_DFF_P_/QN  ->  u_cov/g_lag[2].u_mult/a_q[31]$_DFF_P_/D
            +19.2  u_cov/sample_q[2]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[31]$_DFF_P_/D
            +19.5  u_cov/sample_q[58]$_DFF_P_/QN  ->  u_cov/g_lag[2].u_mult/b_q[31]$_DFF_P_/D
            +19.7  g_bank[7].u_bank/step_q[2]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/out_n_q[11]$_DFF_P_/D
            +20.0  g_bank[4].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[4].u_bank/out_n_q[26]$_DFF_P_/D
            +20.0  g_bank[7].u_bank/step_q[2]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/out_n_q[15]$_DFF_P_/D
            +20.0  g_bank[7].u_bank/step_q[2]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/out_n_q[63]$_DFF_P_/D
            +20.1  g_bank[7].u_bank/step_q[2]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/out_n_q[59]$_DFF_P_/D
            +20.2  g_bank[4].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[4].u_bank/out_n_q[10]$_DFF_P_/D
            +20.3  g_bank[4].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[4].u_bank/out_n_q[58]$_DFF_P_/D
    func SS hold:
            +34.6  u_engine/g_slot[3].u_slot/g_loc[11].genblk1.g_complex.data[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/g_loc[6].genblk1.g_complex.data[16]$_DFFE_PP_/SI
            +35.1  u_engine/g_slot[0].u_slot/g_loc[13].genblk1.g_complex.data[30]$_DFFE_PP_/QN  ->  u_engine/g_slot[0].u_slot/g_loc[14].genblk1.g_complex.data[31]$_SDFFCE_PN0P_/SI
            +35.7  u_engine/u_scaler/high_carry_im_2[14]$_DFF_P_/QN  ->  u_engine/u_scaler/high_sum_im_2[14]$_DFF_P_/SI
            +36.0  u_cov/sample_q[420]$_DFF_P_/QN  ->  u_cov/sample_q[390]$_DFF_P_/SI
            +36.1  u_engine/u_mac/acc_im_0[13]$_DFF_P_/QN  ->  u_engine/u_mac/a_im_0[13]$_DFF_P_/SI
            +36.1  u_regs/g_geometry[1].value[8]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[552]$_DFF_P_/D
            +36.3  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.tail_q[4]$_DFF_P_/QN  ->  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.head_q[6]$_DFF_P_/SI
            +36.3  u_delay/base0_ring_q[217]$_DFF_P_/QN  ->  u_delay/base0_ring_q[118]$_DFF_P_/SI
            +36.3  u_delay/delay_ring_q[286]$_DFF_P_/QN  ->  u_delay/delay_ring_q[186]$_DFF_P_/SI
            +36.3  u_regs/active_inverted[237]$_DFF_P_/QN  ->  u_regs/active_inverted[559]$_DFF_P_/SI
    func TT setup:
           +193.5  m_axis_tready  ->  u_out/u_gate_port/u_icg/ENA
           +248.1  m_axis_tready  ->  u_out/count_q[0]$_SDFF_PP0_/D
           +253.1  m_axis_tready  ->  u_out/ready_q$_SDFF_PP0_/D
           +255.4  m_axis_tready  ->  u_out/count_q[2]$_SDFF_PP0_/D
           +259.9  m_axis_tready  ->  u_out/count_q[1]$_SDFF_PP0_/D
           +263.9  m_axis_tready  ->  u_out/read_q[1]$_SDFFE_PP0P_/D
           +277.1  m_axis_tready  ->  u_out/read_q[0]$_SDFFE_PP0P_/D
           +287.5  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
           +294.4  m_axis_tready  ->  u_out/m_axis_tvalid$_SDFFE_PP0P_/D
           +297.0  g_bank[7].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/out_n_q[11]$_DFF_P_/D
    func TT hold:
            +20.3  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.tail_q[4]$_DFF_P_/QN  ->  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.head_q[6]$_DFF_P_/SI
            +20.4  g_bank[4].u_bank/upper_q[19]$_DFF_P_/QN  ->  g_bank[4].u_bank/upper_q[22]$_DFF_P_/SI
            +20.5  g_bank[6].u_bank/rdata_q[29]$_DFF_P_/QN  ->  g_bank[6].u_bank/rdata_q[28]$_DFF_P_/SI
            +20.5  g_bank[6].u_bank/rdata_q[47]$_DFF_P_/QN  ->  g_bank[6].u_bank/rdata_q[60]$_DFF_P_/SI
            +20.5  u_regs/active_inverted[280]$_DFF_P_/QN  ->  u_regs/active_inverted[408]$_DFF_P_/SI
            +20.6  u_delay/base1_ring_q[16]$_DFF_P_/QN  ->  u_delay/base1_ring_q[2]$_DFF_P_/SI
            +20.6  u_delay/base1_ring_q[184]$_DFF_P_/QN  ->  u_delay/base1_ring_q[168]$_DFF_P_/SI
            +20.6  u_engine/g_slot[3].u_slot/z[150]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[132]$_DFFE_PP_/SI
            +20.7  u_cov/g_lag_sum[1].g_window[0].genblk1.g_ring.tail_q[16]$_DFF_P_/QN  ->  u_cov/g_lag_sum[1].g_window[0].genblk1.g_ring.head_q[16]$_DFF_P_/SI
            +20.7  u_delay/delay_ring_q[286]$_DFF_P_/QN  ->  u_delay/delay_ring_q[186]$_DFF_P_/SI
    func FF setup:
           +262.1  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
           +297.1  m_axis_tready  ->  u_out/u_gate_port/u_icg/ENA
           +338.5  m_axis_tready  ->  u_out/count_q[0]$_SDFF_PP0_/D
           +343.8  m_axis_tready  ->  u_out/ready_q$_SDFF_PP0_/D
           +346.2  m_axis_tready  ->  u_out/count_q[2]$_SDFF_PP0_/D
           +348.7  m_axis_tready  ->  u_out/count_q[1]$_SDFF_PP0_/D
           +349.6  m_axis_tready  ->  u_out/read_q[1]$_SDFFE_PP0P_/D
           +363.2  m_axis_tready  ->  u_out/read_q[0]$_SDFFE_PP0P_/D
           +377.6  m_axis_tready  ->  u_out/m_axis_tvalid$_SDFFE_PP0P_/D
           +414.7  u_core_rst_sync/stage2_q$_DFF_P_/QN  ->  m_axis_tvalid
    func FF hold:
            +11.1  g_bank[5].u_bank/out_n_q[11]$_DFF_P_/QN  ->  u_cov/sample_q[331]$_DFF_P_/D
            +12.1  u_delay/base0_ring_q[189]$_DFF_P_/QN  ->  u_delay/base0_ring_q[173]$_DFF_P_/D
            +12.2  g_bank[2].u_bank/out_n_q[47]$_DFF_P_/QN  ->  u_cov/sample_q[175]$_DFF_P_/D
            +12.2  s_axis_tuser  ->  u_packer/beat_user_q$_DFFE_PP_/D
            +12.3  g_bank[1].u_bank/out_n_q[60]$_DFF_P_/QN  ->  u_cov/sample_q[124]$_DFF_P_/D
            +12.4  u_cov/g_lag_sum[1].g_window[1].genblk1.g_ring.tail_q[6]$_DFF_P_/QN  ->  u_cov/g_lag_sum[1].g_window[1].genblk1.g_ring.tail_q[10]$_DFF_P_/SI
            +12.5  g_bank[2].u_bank/out_n_q[10]$_DFF_P_/QN  ->  u_cov/sample_q[138]$_DFF_P_/D
            +12.5  scan_in[1]  ->  u_delay/delay_ring_q[473]$_DFF_P_/SI
            +12.6  g_bank[2].u_bank/out_n_q[9]$_DFF_P_/QN  ->  u_cov/sample_q[137]$_DFF_P_/D
            +12.6  u_engine/u_mac/rr_carry_1[38]$_DFF_P_/QN  ->  u_engine/u_mac/rr_sum_1[35]$_DFF_P_/SI
    shift SS setup:
           +493.5  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
           +495.3  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
          +4777.2  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
          +4949.0  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
          +5431.8  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
          +5432.0  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
          +5433.3  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
          +5433.9  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
          +5435.8  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
          +5436.1  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift SS hold:
            +34.6  u_engine/g_slot[3].u_slot/g_loc[11].genblk1.g_complex.data[16]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/g_loc[6].genblk1.g_complex.data[16]$_DFFE_PP_/SI
            +35.1  u_engine/g_slot[0].u_slot/g_loc[13].genblk1.g_complex.data[30]$_DFFE_PP_/QN  ->  u_engine/g_slot[0].u_slot/g_loc[14].genblk1.g_complex.data[31]$_SDFFCE_PN0P_/SI
            +35.7  u_engine/u_scaler/high_carry_im_2[14]$_DFF_P_/QN  ->  u_engine/u_scaler/high_sum_im_2[14]$_DFF_P_/SI
            +36.0  u_cov/sample_q[420]$_DFF_P_/QN  ->  u_cov/sample_q[390]$_DFF_P_/SI
            +36.1  u_engine/u_mac/acc_im_0[13]$_DFF_P_/QN  ->  u_engine/u_mac/a_im_0[13]$_DFF_P_/SI
            +36.1  u_regs/g_geometry[1].value[8]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[552]$_DFF_P_/D
            +36.3  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.tail_q[4]$_DFF_P_/QN  ->  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.head_q[6]$_DFF_P_/SI
            +36.3  u_delay/base0_ring_q[217]$_DFF_P_/QN  ->  u_delay/base0_ring_q[118]$_DFF_P_/SI
            +36.3  u_delay/delay_ring_q[286]$_DFF_P_/QN  ->  u_delay/delay_ring_q[186]$_DFF_P_/SI
            +36.3  u_regs/active_inverted[237]$_DFF_P_/QN  ->  u_regs/active_inverted[559]$_DFF_P_/SI
    shift TT setup:
           +660.1  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
           +661.9  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
          +4846.5  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
          +4941.4  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
          +5596.7  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
          +5596.9  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
          +5598.5  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
          +5598.7  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
          +5600.6  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
          +5601.3  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift TT hold:
            +20.3  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.tail_q[4]$_DFF_P_/QN  ->  u_cov/g_lag_sum[3].g_window[0].genblk1.g_ring.head_q[6]$_DFF_P_/SI
            +20.4  g_bank[4].u_bank/upper_q[19]$_DFF_P_/QN  ->  g_bank[4].u_bank/upper_q[22]$_DFF_P_/SI
            +20.5  g_bank[6].u_bank/rdata_q[29]$_DFF_P_/QN  ->  g_bank[6].u_bank/rdata_q[28]$_DFF_P_/SI
            +20.5  g_bank[6].u_bank/rdata_q[47]$_DFF_P_/QN  ->  g_bank[6].u_bank/rdata_q[60]$_DFF_P_/SI
            +20.5  u_regs/active_inverted[280]$_DFF_P_/QN  ->  u_regs/active_inverted[408]$_DFF_P_/SI
            +20.6  u_delay/base1_ring_q[16]$_DFF_P_/QN  ->  u_delay/base1_ring_q[2]$_DFF_P_/SI
            +20.6  u_delay/base1_ring_q[184]$_DFF_P_/QN  ->  u_delay/base1_ring_q[168]$_DFF_P_/SI
            +20.6  u_engine/g_slot[3].u_slot/z[150]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[132]$_DFFE_PP_/SI
            +20.7  u_cov/g_lag_sum[1].g_window[0].genblk1.g_ring.tail_q[16]$_DFF_P_/QN  ->  u_cov/g_lag_sum[1].g_window[0].genblk1.g_ring.head_q[16]$_DFF_P_/SI
            +20.7  u_delay/delay_ring_q[286]$_DFF_P_/QN  ->  u_delay/delay_ring_q[186]$_DFF_P_/SI
    shift FF setup:
           +774.1  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
           +774.7  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
          +4880.1  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
          +4941.9  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
          +5703.8  s_axis_tvalid  ->  u_packer/s_axis_tready$_SDFF_PP0_/D
          +5705.4  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
          +5705.7  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
          +5707.4  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
          +5707.5  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
          +5709.4  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
    shift FF hold:
            +11.1  g_bank[5].u_bank/out_n_q[11]$_DFF_P_/QN  ->  u_cov/sample_q[331]$_DFF_P_/D
            +12.1  u_delay/base0_ring_q[189]$_DFF_P_/QN  ->  u_delay/base0_ring_q[173]$_DFF_P_/D
            +12.2  g_bank[2].u_bank/out_n_q[47]$_DFF_P_/QN  ->  u_cov/sample_q[175]$_DFF_P_/D
            +12.3  g_bank[1].u_bank/out_n_q[60]$_DFF_P_/QN  ->  u_cov/sample_q[124]$_DFF_P_/D
            +12.4  u_cov/g_lag_sum[1].g_window[1].genblk1.g_ring.tail_q[6]$_DFF_P_/QN  ->  u_cov/g_lag_sum[1].g_window[1].genblk1.g_ring.tail_q[10]$_DFF_P_/SI
            +12.5  g_bank[2].u_bank/out_n_q[10]$_DFF_P_/QN  ->  u_cov/sample_q[138]$_DFF_P_/D
            +12.6  g_bank[2].u_bank/out_n_q[9]$_DFF_P_/QN  ->  u_cov/sample_q[137]$_DFF_P_/D
            +12.6  u_engine/u_mac/rr_carry_1[38]$_DFF_P_/QN  ->  u_engine/u_mac/rr_sum_1[35]$_DFF_P_/SI
            +12.7  g_bank[2].u_bank/out_n_q[27]$_DFF_P_/QN  ->  u_cov/sample_q[155]$_DFF_P_/D
            +12.7  u_engine/g_slot[3].u_slot/z[150]$_DFFE_PP_/QN  ->  u_engine/g_slot[3].u_slot/z[132]$_DFFE_PP_/SI

7 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` ran the own checks beside ``signoff
run`` in both modes and ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

``lock`` passed with the locked limits beside the clone and ``rebuilt`` on
all 16 committed views, and the ``die_area`` goal passed at 69,718.3 um2
(at most 69,720). The own checks: ``clock-report`` (section 4.2),
``layout-metrics`` (53.9% over the L, SLVT 26.9% of 119,990 logic cells,
straps 13.1% and 22.1%), ``ir-final`` (VDD 1.84%, VSS 1.69%),
``scan-flush`` (8 chains of 1,707 to 1,708 flops, 13,661 flops, 1,964
shift cycles, the lockup latch in chain 7), ``four-state`` and
``timing-model`` (392 port checks a mode at SS and FF, worst 0.43 of the
tolerance). The mutant draw over all logic caught 30 of 30, with two
mutants set aside by rule and redrawn (20 and 26); the control draw caught
18 of 20, with the two survivors 99 and 102 as before.
