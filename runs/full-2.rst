.. ------------------------------------------------------------------
.. full-2.rst  Clean run from synthesis, with the closure fixed in the flow
.. ------------------------------------------------------------------

=====================
Clean Run (full-2)
=====================

Run full-2 took the frozen RTL (commit 4f4ae08) from synthesis to GDS, the
hand-off views and sign-off in an empty build folder, with the closure
classes of runs full-1 and eco-2 fixed in the flow. It ended in
SIGNOFF PASS in both modes, with five of the six own checks passed (the timing model check failed on one port).

1 How it ran
============

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
build folder, stages at 8 threads, detailed routing and the ECO passes at
12. An earlier start of the same run on another machine reached the ECO
func pass and was lost with that machine, so the run started again from
synthesis at commit 6b48daa. Where both starts report a figure they agree
(placement +41.0 ps, 4,464 hold buffers after the tree, the global-route
slacks), except after detailed routing, whose result differed slightly
(setup before the ECO func pass -10.4 ps here against +2.2 ps there).

=========  =========  =====================================================
Segment    Commit     What happened
=========  =========  =====================================================
1          6b48daa    synthesis to the ECO shift pass in one go (0 route
                      violations); the ECO func pass read -10.4 ps of setup
                      on one accumulator endpoint, which it had no step to
                      repair, and was stopped in its detailed route
2          96cda6a    the ECO func pass repairs setup before hold, to a
                      15 ps margin; the pass ran again, then fill, GDS and
                      the views; the shift pass's key was renewed by hand
                      (below)
3          7085293    the views of segment 2 committed with their
                      ``[[rebuilt]]`` entries; ``make signoff`` rebuilt
                      nothing and ran the own checks and ``signoff run``
=========  =========  =====================================================

The change of 96cda6a touches only the func branch of
``flow/scripts/eco.tcl``, its header and its list of required settings, and
adds the setup margin to the ECO settings. The shift pass's stored key
(1036d3a4b92815da) was recomputed from the inputs of 6b48daa and matched;
it was then set to the key of the same inputs at 96cda6a
(36686b128b764a60). Every other stage was reused by its key.

Stage times (s): synthesis 182, floorplan 3, grid 3, taps 1, scan swap 4,
global placement 444, stitching 6, placement 205, tree 169, scan order 61,
tree repair shift 125 and func 149, global route shift 569 and func 599,
detailed route 2,522, ECO shift 2,869, ECO func 3,359, final 115, views
about 1,000, sign-off 2,324 s. Run full-1 took 1,011 s for global
placement, 1,188 s for tree repair, 4,055 s for global route and 6,335 s for
detailed route on a loaded machine.

2 Flow Slack by Stage
=====================

The flow's own worst slack in ps, each mode in a session of its own at SS
and FF (setup at SS, hold at both). From the tree on, placement and global
route read estimated wires and the ECO passes the extraction of the
database they start from.

==========================  =========  =========  ===========================
Stage                       Setup      Hold       Note
==========================  =========  =========  ===========================
placement                   +41.0                 ideal clocks
tree repair shift, before   +457.5     -87.9      shift
tree repair shift, after    +466.3     -0.5       4,464 hold buffers
tree repair func, before    -52.9      -0.5       func
tree repair func, after     0.0        -0.5       17 setup, 4 hold buffers
global route shift, before  +491.5     -21.1      shift
global route shift, after   +482.6     +6.8       139 hold buffers
global route func, before   -55.9      +7.5       func
global route func, after    -1.3       +10.1      86 setup, 34 hold buffers
ECO shift, before           +512.7     +0.3       extracted, shift
ECO shift                                         60 hold buffers, 0 ties
ECO func, before            -10.4      +8.0       extracted, func
ECO func                    +15.5      +10.0      18 cells resized for
                                                  setup, 4 slew buffers, 14
                                                  hold buffers (flow view)
final, views SDC at SS      +8.7       +14.7      func, final extraction
final, views SDC at SS      +489.4     +14.7      shift, final extraction
==========================  =========  =========  ===========================

In full-1 the func tree repair read -139.4 ps of hold and global route
-147.0 ps, most of it the corner-mixed test clock. With each mode timed in
a session of its own that class is gone: no stage after the tree reads a
hold miss that sign-off does not see.

The final stage's own report (``logs/final.log``) still times the flow's
combined view with both corners loaded and one extraction read into the
session, and prints -81.6 ps of hold on a scan input at FF. A session with
the fast corner alone on the same database and SPEF, in shift, reads
+6.3 ps, with or without the case value on ``scan_en``. That report line
is not a sign-off mode figure and is left out of the tables here.

The flow against sign-off at the final database, worst slack in ps:

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, flow  Setup,       Hold, flow   Hold,
                             sign-off                  sign-off
======  ======  ===========  ===========  ===========  ===========
func    SS      +8.7         +17.6        +14.7        +14.2
func    TT      +214.5       +233.0       +15.6        +15.2
func    FF      +261.6       +260.2       +6.3         +6.5
shift   SS      +489.4       +513.6       +14.7        +14.2
shift   TT      +656.4       +677.3       +15.6        +15.2
shift   FF      +773.9       +769.3       +6.3         +6.5
======  ======  ===========  ===========  ===========  ===========

The flow's figures come from ``make worst-paths`` on the final database
with the flow's own extraction, one mode and corner a session. Hold agrees
with sign-off within 0.5 ps at every corner. Setup at SS reads 8.9 ps
lower in the flow; the worst setup endpoint is the same in both
(``g_bank[6]`` accumulator).

3 Before and After
==================

Figures of the signed-off layouts of eco-2 (full-1's routed database with
two ECO passes) and full-2.

=================================  ========================  ========================
Figure                             eco-2 (054e2ef)           full-2 (7085293)
=================================  ========================  ========================
Logic cells in the layout          134,780                   122,459
Hold buffers                       17,938                    4,715
Repair buffers (placement, route)  not counted               5,571
Clock buffers and loads            not counted               3,529, and 479 trim
                                                             buffers
Tie cells replaced by the ECO      354                       0
core_clk spread SS / TT / FF       113.7 / 82.1 / 68.2 ps    70.9 / 47.8 / 35.3 ps
Setup WNS func SS / shift SS       +15.1 / +538 ps           +17.6 / +513.6 ps
Hold WNS SS / TT / FF              +8.0 / +9.2 / +8.1 ps     +14.2 / +15.2 / +6.5 ps
Worst slew (limit 320 ps)          309.4 ps                  301.6 ps
Worst load (limit 23.04 fF)        20.97 fF                  19.26 fF
Power, workload at TT              81.5 mW                   83.7 mW (43.9 SRAM,
                                                             13.6 clock)
Static drop VDD / VSS              1.48% / 1.24%             1.48% / 1.25%
Own drop estimate VDD / VSS        1.76% / 1.65%             1.86% / 1.71%
Strap share M6 / M7                13.1% / 22.1%             13.1% / 22.1%
SLVT share                         24.3%                     26.3%
Utilization over the L             55.3%                     54.1%
Wire                               757,640 um                767,409 um
Routing, DRC, LVS                  passed                    passed (0 opens,
                                                             shorts, violations;
                                                             258 rules on 143
                                                             windows)
Global placement / tree repair     1,011 / 1,188 s (full-1)  444 / 274 s
Global route / detailed route      4,055 / 6,335 s (full-1)  1,168 / 2,522 s
ECO passes (shift + func)          3,084 (eco-1) + 2,786 s   2,869 + 3,359 s
=================================  ========================  ========================

The cell counts by kind are from ``make cell-kinds``; its script files the
tree's 479 trim buffers (``skewbuf``) under logic, so synthesis's 107,581
cells appear there as 108,091. Full-1's times were taken on a loaded
machine.

4 The Closure Classes
=====================

4.1 Hold buffers
----------------

The tree repair placed 4,464 hold buffers in its shift session, against
15,054 in full-1, and the later stages added 251 (4 in the func tree
repair, 139 and 34 at global route, 60 and 14 in the ECO passes): 4,715 in the final
layout against 17,938 in eco-2. The aim of under 3,000 is missed.

``make hold-links`` on the database after the scan order
(``4_2_scan_order.odb``, shift, placement estimates, one corner a session)
sorts the inputs under the 10 ps hold margin by the clock leaf of the two
registers on the worst path into each:

=======  ===========  ===========  =====================================
Corner   Scan inputs  Data inputs  Worst; capture minus launch clock
=======  ===========  ===========  =====================================
SS       42           833          -58.8 ps; -10.0 to +56.9 ps
FF       342          2,655        -87.9 ps; -21.6 to +67.2 ps
=======  ===========  ===========  =====================================

No miss joins two registers of one clock leaf, and most are functional data
paths, not scan links: the staged-to-active register copies (589
endpoints) and the sample registers of the covariance unit (477) lead. The
scan order after the tree left 342 scan inputs under the margin at FF. The
worst path runs from ``g_bank[0].u_bank/out_n_q[32]`` through one gate to
``u_cov/sample_q[32]``, with the launch clock at 324.1 ps and the capture
clock at 451.2 ps at FF. Its launching register sits two buffer levels
below its clock gate, and the capturing one four levels below a gate whose
last leaf buffer drives a long wire (81.6 ps).

``make clock-report`` on the same database reads the spread at the flops
as 80.0 ps at SS and 38.6 ps at FF with the tree builder's M5 clock wires,
and as 83.3 and 85.9 ps with the platform's clock wire estimate (51 ohm/um,
against 19 on M5), which the repair stages read because they source the
platform's RC settings after the tree. The tree stage's own figure after
its trim, 549.8 to 575.9 ps at SS (26.1 ps), was taken before the long
clock nets were repaired and the tree was legalized, and the clock report
does not bear it out.

What limits the count is therefore the spread between clock-gate subtrees
that the repair sees at FF, not the scan order, and most of that spread is
the estimate's: the routed tree spreads over 35.3 ps at FF (section 4.2),
close to the M5 estimate's 38.6 ps. With the clock wires on M5,
``make hold-links`` finds 1,375 data and 271 scan inputs under the margin
at FF, the worst at -27.7 ps and the clocks parting by at most 18.7 ps.

Trial run grt-m5 (commit cd6b805) repeated the tree repair and global
route on full-2's tree with the repair reading the clock wires on M5. Its
figures against full-2's:

=========================  ==========  ==========
Stage                      full-2      grt-m5
=========================  ==========  ==========
Tree repair shift, hold    4,464       1,725
Tree repair func, hold     4           0
Global route shift, hold   139         404
Global route func, hold    34          64
Hold buffers, total        4,641       2,193
Func setup after global    -1.3 ps     -1.6 ps
route
Hold after global route    +10.1 ps    +10.0 ps
Overflow                   0           0
=========================  ==========  ==========

Global route, which reads its own clock wires, takes back part of the
difference, and the total through global route falls by 53%. Full-2 did
not run with this change; the next clean run does.

4.2 Clock spread and the SRAM clock pins
----------------------------------------

``make clock-report`` on the final database, extracted wires, one corner a
session (own check of ``make signoff``):

======  ========================  ==========  ====================  ==========
Corner  core_clk flops (ps)       Spread      SRAM clock pins (ps)  eco-2
                                  (ps)        from the flop mean    spread
======  ========================  ==========  ====================  ==========
SS      516.5 to 587.3, mean      70.9        -75.9 to -22.3        113.7
        543.5
TT      387.9 to 435.8, mean      47.8        -59.4 to -19.1        82.1
        409.5
FF      315.4 to 350.7, mean      35.3        -50.3 to -17.4        68.2
        334.0
======  ========================  ==========  ====================  ==========

The register-port flops of cfg_clk spread by 2.8 to 3.0 ps. The spread at
the flops fell by 38% at SS and by about half at TT and FF, but the aim of
about 50 ps at SS is missed. The tree builder balances the 151 clock-gate
subtrees on its own estimate after its trim, and the gap between that
estimate and the routed tree (section 4.1) is what remains.

The SRAM clock pins lead the flop mean on purpose (MVBF Slice
Specification, section 10). The macro inputs need 50 ps of hold at every
corner, while the paths into them and the read data out of them have setup
to spare. Their drivers aim 50 ps ahead of the flop mean at SS, and the
routed tree puts them 22 to 76 ps ahead. With that lead the macro inputs
keep +25.6 ps of hold at FF and +153.9 ps of setup at SS, and the read data
reaches its register with +831.7 ps at SS (own sessions on the final
database and SPEF, func, one corner each).

4.3 Tie cells
-------------

Placement gives each constant pin its own tie (346 TIELO and 8 TIEHI, one
load each). The ECO shift pass found no shared tie and replaced none,
against 354 replaced in eco-1.

4.4 Electrical
--------------

``scan_en`` and ``test_mode`` are buffered as trees at placement with a 30%
slew margin (445 nets) and never reached a limit later. Detailed routing
put two other nets over the 320 ps slew limit at SS where global route had
met it. ``make slew-cause`` (``5_2_route.odb`` with the shift pass's
extraction, func, SS) gives:

================  ========  ========  =======  =======  =======  ======  ====
Net, driver       Slew      Slew      Load     Load     Routed   HPWL    Vias
                  extr.     est.      extr.    est.
================  ========  ========  =======  =======  =======  ======  ====
``_00052_``,      368.3 ps  275.8 ps  43.1 fF  31.8 fF  168 um   103 um  126
NOR2x2, 16 loads
``_00553_``,      332.8 ps  271.7 ps  24.0 fF  19.1 fF  89 um    66 um   84
SDFHx1, 9 loads
================  ========  ========  =======  =======  =======  ======  ====

Both run in the engine between its slots. The router took ``_00052_`` up
to M6 for 82 of its 168 um, 1.6 times its pin box, through 126 vias; the
placement estimate counts neither the detour nor the via stacks and reads
its load 26% low. The ECO func pass repaired both on their extracted
wires (4 buffers in 3 nets). A weak driver on a long net with many loads is
where the gap passes the limit; the flow before routing does not yet size
such drivers for it.

5 ECO Passes
============

===========  ==============================================  =====  ========
Pass         Edits                                           Nets   Time
===========  ==============================================  =====  ========
shift        60 hold buffers (85 endpoints under 10 ps), 0   120    2,869 s
             shared ties
func         4 slew buffers (``repair_design``, 3 nets), 18  90     3,359 s
             cells resized for setup (15 Vt swaps, 3
             upsized, 1 pin swap), 14 hold buffers
===========  ==============================================  =====  ========

Both detailed routes stopped once with DRT-1231, a scan-enable pin of a
``g_slot`` storage flop without an access point (``g_slot[2]``
``data[32]`` in shift, ``g_slot[0]`` ``real_part[1]`` in func). Each time
the wires of the nets on the cells within 2 um of it were destroyed (281
and 279 nets, clock leaf nets of the engine slots among them) and routed
again, and the route ended with 0 violations. Every change is listed in
``reports/eco_shift.changes`` and ``reports/eco_func.changes`` of the build;
the cells and resizes are below (names as in the database)::

    shift added   u_apply/hold23982 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23983 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23984 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23985 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23986 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23987 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23988 BUFx2_ASAP7_75t_R
    shift added   u_engine/u_mac/hold23989 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold23990 BUFx2_ASAP7_75t_R
    shift added   hold23991 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold23992 BUFx2_ASAP7_75t_R
    shift added   hold23993 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold23994 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold23995 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold23996 BUFx2_ASAP7_75t_R
    shift added   hold23997 BUFx2_ASAP7_75t_R
    shift added   hold23998 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold23999 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24000 BUFx2_ASAP7_75t_R
    shift added   hold24001 BUFx2_ASAP7_75t_R
    shift added   hold24002 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24003 BUFx2_ASAP7_75t_R
    shift added   u_engine/u_mac/hold24004 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24005 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold24006 BUFx2_ASAP7_75t_R
    shift added   hold24007 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold24008 BUFx2_ASAP7_75t_R
    shift added   u_engine/u_scaler/hold24009 BUFx2_ASAP7_75t_R
    shift added   hold24010 BUFx2_ASAP7_75t_R
    shift added   hold24011 BUFx2_ASAP7_75t_R
    shift added   u_engine/u_scaler/hold24012 BUFx2_ASAP7_75t_R
    shift added   hold24013 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24014 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24015 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold24016 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold24017 BUFx2_ASAP7_75t_R
    shift added   hold24018 BUFx2_ASAP7_75t_R
    shift added   hold24019 BUFx2_ASAP7_75t_R
    shift added   hold24020 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24021 BUFx2_ASAP7_75t_R
    shift added   hold24022 BUFx2_ASAP7_75t_R
    shift added   hold24023 BUFx2_ASAP7_75t_R
    shift added   hold24024 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24025 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold24026 BUFx2_ASAP7_75t_R
    shift added   hold24027 BUFx2_ASAP7_75t_R
    shift added   hold24028 BUFx2_ASAP7_75t_R
    shift added   hold24029 BUFx2_ASAP7_75t_R
    shift added   hold24030 BUFx2_ASAP7_75t_R
    shift added   u_delay/hold24031 BUFx2_ASAP7_75t_R
    shift added   hold24032 BUFx2_ASAP7_75t_R
    shift added   hold24033 BUFx2_ASAP7_75t_R
    shift added   hold24034 BUFx2_ASAP7_75t_R
    shift added   hold24035 BUFx2_ASAP7_75t_R
    shift added   hold24036 BUFx2_ASAP7_75t_R
    shift added   hold24037 BUFx2_ASAP7_75t_R
    shift added   hold24038 BUFx2_ASAP7_75t_R
    shift added   hold24039 BUFx2_ASAP7_75t_R
    shift added   u_apply/hold24040 BUFx2_ASAP7_75t_R
    shift added   hold24041 BUFx2_ASAP7_75t_R
    func  resized g_bank[0].u_bank/_2699_ NAND2x2_ASAP7_75t_R (NAND2x1_ASAP7_75t_SL)
    func  resized g_bank[6].u_bank/_1491_ OR4x2_ASAP7_75t_SL (OR4x1_ASAP7_75t_SL)
    func  resized g_bank[6].u_bank/_1755_ NAND2x2_ASAP7_75t_L (NAND2x1_ASAP7_75t_SL)
    func  resized g_bank[6].u_bank/_1944_ OA211x2_ASAP7_75t_SL (OA211x2_ASAP7_75t_R)
    func  resized g_bank[6].u_bank/_1945_ AO21x1_ASAP7_75t_SL (AO21x1_ASAP7_75t_R)
    func  resized g_bank[6].u_bank/_1956_ AO22x1_ASAP7_75t_SL (AO22x1_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/_1957_ OR2x2_ASAP7_75t_SL (OR2x2_ASAP7_75t_R)
    func  resized g_bank[6].u_bank/_1999_ AND3x1_ASAP7_75t_SL (AND3x1_ASAP7_75t_R)
    func  resized g_bank[6].u_bank/_2513_ AND2x2_ASAP7_75t_SL (AND2x2_ASAP7_75t_R)
    func  resized g_bank[6].u_bank/_2514_ AND3x1_ASAP7_75t_SL (AND3x1_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/_2516_ AO31x2_ASAP7_75t_SL (AO31x2_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/_2546_ AOI21x1_ASAP7_75t_SL (AOI21x1_ASAP7_75t_L)
    func  resized u_apply/_6428_ AO21x1_ASAP7_75t_SL (AO21x1_ASAP7_75t_R)
    func  resized g_bank[6].u_bank/place13201 BUFx2_ASAP7_75t_SL (BUFx2_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/place13003 BUFx2_ASAP7_75t_SL (BUFx2_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/place12969 BUFx2_ASAP7_75t_SL (BUFx2_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/place17849 BUFx6f_ASAP7_75t_SL (BUFx6f_ASAP7_75t_L)
    func  resized g_bank[6].u_bank/place15805 BUFx5_ASAP7_75t_SL (BUFx5_ASAP7_75t_L)
    func  added   u_engine/g_slot[1].u_slot/wire24042 BUFx2_ASAP7_75t_L 115.344
    func  added   u_engine/g_slot[1].u_slot/load_slew24043 BUFx2_ASAP7_75t_L 111.294
    func  added   u_engine/g_slot[2].u_slot/wire24044 BUFx2_ASAP7_75t_L 116.532
    func  added   u_engine/load_slew24045 BUFx2_ASAP7_75t_SL 114.588
    func  added   u_apply/hold24046 BUFx2_ASAP7_75t_R 154.764
    func  added   u_engine/u_mac/hold24047 BUFx2_ASAP7_75t_R 136.242
    func  added   hold24048 BUFx2_ASAP7_75t_R 11.718
    func  added   u_apply/hold24049 BUFx2_ASAP7_75t_R 157.356
    func  added   hold24050 BUFx2_ASAP7_75t_R 219.402
    func  added   hold24051 BUFx2_ASAP7_75t_R 143.208
    func  added   hold24052 BUFx2_ASAP7_75t_R 197.694
    func  added   hold24053 BUFx2_ASAP7_75t_R 16.632
    func  added   hold24054 BUFx2_ASAP7_75t_R 123.984
    func  added   hold24055 BUFx2_ASAP7_75t_R 35.532
    func  added   hold24056 BUFx2_ASAP7_75t_R 25.002
    func  added   u_delay/hold24057 BUFx2_ASAP7_75t_R 58.104
    func  added   hold24058 BUFx2_ASAP7_75t_R 102.600
    func  added   hold24059 BUFx2_ASAP7_75t_R 161.244

6 Worst Paths
=============

The ten worst paths of each mode, corner and check, from ``make worst-paths`` on the final database (flow extraction, slack in ps, start to end)::

    func SS setup:
          +8.7  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/acc_q[21]$_DFF_P_/D
          +9.7  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[31]$_DFF_P_/D
          +9.7  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[47]$_DFF_P_/D
         +10.2  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[15]$_DFF_P_/D
         +11.0  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[63]$_DFF_P_/D
         +14.5  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[27]$_DFF_P_/D
         +15.0  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[43]$_DFF_P_/D
         +15.3  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[11]$_DFF_P_/D
         +15.5  g_bank[7].u_bank/step_q[1]$_SDFFE_PP0P_/QN  ->  g_bank[7].u_bank/acc_q[21]$_DFF_P_/D
         +15.6  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[23]$_DFF_P_/D
    func SS hold:
         +14.7  u_cov/sample_q[35]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[16]$_DFF_P_/SI
         +26.3  u_cov/g_lag_sum[0].g_window[1].g_diagonal.sum_q[15]$_DFF_P_/QN  ->  u_cov/g_lag_sum[0].g_window[3].g_diagonal.sum_q[15]$_DFF_P_/SI
         +27.1  u_cov/sample_q[120]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[4]$_DFF_P_/SI
         +27.3  u_regs/g_geometry[1].value[3]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[547]$_DFF_P_/D
         +27.4  u_cov/sample_q[304]$_DFF_P_/QN  ->  u_cov/sample_q[288]$_DFF_P_/SI
         +27.9  u_regs/g_geometry[1].value[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[545]$_DFF_P_/D
         +28.0  u_cov/g_lag_sum[0].g_window[1].g_diagonal.sum_q[1]$_DFF_P_/QN  ->  g_bank[1].u_bank/upper_q[25]$_DFF_P_/SI
         +29.1  u_regs/g_geometry[1].value[25]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[569]$_DFF_P_/D
         +30.1  u_regs/staged_load[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[641]$_DFF_P_/D
         +30.7  u_regs/g_geometry[0].value[15]$_DFF_P_/QN  ->  u_regs/active_inverted[527]$_DFF_P_/D
    func TT setup:
        +214.5  m_axis_tready  ->  u_out/u_gate_port/u_icg/ENA
        +269.5  m_axis_tready  ->  u_out/count_q[0]$_SDFF_PP0_/D
        +274.7  m_axis_tready  ->  u_out/ready_q$_SDFF_PP0_/D
        +276.5  m_axis_tready  ->  u_out/read_q[1]$_SDFFE_PP0P_/D
        +276.8  m_axis_tready  ->  u_out/count_q[2]$_SDFF_PP0_/D
        +281.7  m_axis_tready  ->  u_out/count_q[1]$_SDFF_PP0_/D
        +286.4  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
        +297.2  m_axis_tready  ->  u_out/read_q[0]$_SDFFE_PP0P_/D
        +299.6  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[27]$_DFF_P_/D
        +299.9  g_bank[6].u_bank/step_q[4]$_SDFFE_PP0P_/QN  ->  g_bank[6].u_bank/out_n_q[43]$_DFF_P_/D
    func TT hold:
         +15.6  u_cov/sample_q[120]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[4]$_DFF_P_/SI
         +16.2  u_cov/sample_q[35]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[16]$_DFF_P_/SI
         +16.8  u_delay/base0_ring_q[190]$_DFF_P_/QN  ->  u_delay/base0_ring_q[93]$_DFF_P_/SI
         +16.9  u_cov/sample_q[304]$_DFF_P_/QN  ->  u_cov/sample_q[288]$_DFF_P_/SI
         +17.3  g_bank[5].u_bank/rdata_q[25]$_DFF_P_/QN  ->  g_bank[5].u_bank/rdata_q[28]$_DFF_P_/SI
         +17.4  u_cov/g_subarray[1].g_ring.tail_q[8]$_DFF_P_/QN  ->  u_cov/g_subarray[1].g_ring.head_q[8]$_DFF_P_/SI
         +17.7  u_regs/staged_load[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[641]$_DFF_P_/D
         +17.8  u_engine/u_scaler/write_data_q[47]$_DFF_P_/QN  ->  u_engine/u_scaler/low_im_2[0]$_DFF_P_/SI
         +18.0  g_bank[2].u_bank/out_n_q[22]$_DFF_P_/QN  ->  g_bank[2].u_bank/out_n_q[54]$_DFF_P_/SI
         +18.0  g_bank[6].u_bank/out_n_q[50]$_DFF_P_/QN  ->  g_bank[6].u_bank/out_n_q[1]$_DFF_P_/SI
    func FF setup:
        +261.6  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
        +312.3  m_axis_tready  ->  u_out/u_gate_port/u_icg/ENA
        +354.2  m_axis_tready  ->  u_out/count_q[0]$_SDFF_PP0_/D
        +359.1  m_axis_tready  ->  u_out/read_q[1]$_SDFFE_PP0P_/D
        +359.5  m_axis_tready  ->  u_out/ready_q$_SDFF_PP0_/D
        +361.7  m_axis_tready  ->  u_out/count_q[2]$_SDFF_PP0_/D
        +364.7  m_axis_tready  ->  u_out/count_q[1]$_SDFF_PP0_/D
        +376.2  m_axis_tready  ->  u_out/read_q[0]$_SDFFE_PP0P_/D
        +392.9  m_axis_tready  ->  u_out/m_axis_tvalid$_SDFFE_PP0P_/D
        +416.8  u_core_rst_sync/stage2_q$_DFF_P_/QN  ->  m_axis_tvalid
    func FF hold:
          +6.3  u_regs/staged_load[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[641]$_DFF_P_/D
          +9.2  u_regs/staged_load[0]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[640]$_DFF_P_/D
          +9.4  u_delay/base0_ring_q[117]$_DFF_P_/QN  ->  u_delay/base0_ring_q[101]$_DFF_P_/D
          +9.4  u_regs/g_geometry[1].value[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[545]$_DFF_P_/D
          +9.7  u_cov/sample_q[120]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[4]$_DFF_P_/SI
          +9.7  u_delay/base0_ring_q[190]$_DFF_P_/QN  ->  u_delay/base0_ring_q[93]$_DFF_P_/SI
          +9.7  u_regs/g_geometry[1].value[17]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[561]$_DFF_P_/D
         +10.0  u_cov/g_subarray[1].g_ring.tail_q[8]$_DFF_P_/QN  ->  u_cov/g_subarray[1].g_ring.head_q[8]$_DFF_P_/SI
         +10.0  u_delay/base1_ring_q[195]$_DFF_P_/QN  ->  u_delay/base1_ring_q[179]$_DFF_P_/D
         +10.0  u_delay/pix_load[13]$_SDFFE_PP0P_/QN  ->  u_cov/load_frac_q[13]$_DFF_P_/D
    shift SS setup:
        +489.4  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
        +492.2  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
       +4776.0  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
       +4949.5  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
       +5380.4  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
       +5380.6  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
       +5381.2  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
       +5381.6  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
       +5383.3  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
       +5384.5  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift SS hold:
         +14.7  u_cov/sample_q[35]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[16]$_DFF_P_/SI
         +26.3  u_cov/g_lag_sum[0].g_window[1].g_diagonal.sum_q[15]$_DFF_P_/QN  ->  u_cov/g_lag_sum[0].g_window[3].g_diagonal.sum_q[15]$_DFF_P_/SI
         +27.1  u_cov/sample_q[120]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[4]$_DFF_P_/SI
         +27.3  u_regs/g_geometry[1].value[3]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[547]$_DFF_P_/D
         +27.4  u_cov/sample_q[304]$_DFF_P_/QN  ->  u_cov/sample_q[288]$_DFF_P_/SI
         +27.9  u_regs/g_geometry[1].value[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[545]$_DFF_P_/D
         +28.0  u_cov/g_lag_sum[0].g_window[1].g_diagonal.sum_q[1]$_DFF_P_/QN  ->  g_bank[1].u_bank/upper_q[25]$_DFF_P_/SI
         +29.1  u_regs/g_geometry[1].value[25]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[569]$_DFF_P_/D
         +30.1  u_regs/staged_load[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[641]$_DFF_P_/D
         +30.7  u_regs/g_geometry[0].value[15]$_DFF_P_/QN  ->  u_regs/active_inverted[527]$_DFF_P_/D
    shift TT setup:
        +656.4  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
        +658.8  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
       +4845.6  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
       +4941.9  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
       +5562.3  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
       +5562.6  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
       +5562.8  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
       +5563.2  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
       +5564.8  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
       +5566.2  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift TT hold:
         +15.6  u_cov/sample_q[120]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[4]$_DFF_P_/SI
         +16.2  u_cov/sample_q[35]$_DFF_P_/QN  ->  u_cov/g_lag[1].u_mult/a_q[16]$_DFF_P_/SI
         +16.8  u_delay/base0_ring_q[190]$_DFF_P_/QN  ->  u_delay/base0_ring_q[93]$_DFF_P_/SI
         +16.9  u_cov/sample_q[304]$_DFF_P_/QN  ->  u_cov/sample_q[288]$_DFF_P_/SI
         +17.3  g_bank[5].u_bank/rdata_q[25]$_DFF_P_/QN  ->  g_bank[5].u_bank/rdata_q[28]$_DFF_P_/SI
         +17.4  u_cov/g_subarray[1].g_ring.tail_q[8]$_DFF_P_/QN  ->  u_cov/g_subarray[1].g_ring.head_q[8]$_DFF_P_/SI
         +17.7  u_regs/staged_load[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[641]$_DFF_P_/D
         +17.8  u_engine/u_scaler/write_data_q[47]$_DFF_P_/QN  ->  u_engine/u_scaler/low_im_2[0]$_DFF_P_/SI
         +18.0  g_bank[2].u_bank/out_n_q[22]$_DFF_P_/QN  ->  g_bank[2].u_bank/out_n_q[54]$_DFF_P_/SI
         +18.0  g_bank[6].u_bank/out_n_q[50]$_DFF_P_/QN  ->  g_bank[6].u_bank/out_n_q[1]$_DFF_P_/SI
    shift FF setup:
        +773.9  cfg_rst_n  ->  u_cfg_rst_sync/stage1_q$_DFF_P_/D
        +775.0  core_rst_n  ->  u_core_rst_sync/stage1_q$_DFF_P_/D
       +4879.6  scan_lockup/Q  ->  u_regs/active_inverted[265]$_DFF_P_/SI
       +4942.2  u_cfg/xreq_wdata[20]$_DFFE_PP_/QN  ->  scan_lockup/D
       +5681.2  s_axis_tvalid  ->  u_packer/beat_data_q[35]$_DFFE_PP_/D
       +5681.7  s_axis_tvalid  ->  u_packer/beat_data_q[36]$_DFFE_PP_/D
       +5681.7  s_axis_tvalid  ->  u_packer/beat_data_q[39]$_DFFE_PP_/D
       +5682.1  s_axis_tvalid  ->  u_packer/beat_data_q[37]$_DFFE_PP_/D
       +5683.6  s_axis_tvalid  ->  u_packer/beat_data_q[38]$_DFFE_PP_/D
       +5685.2  s_axis_tvalid  ->  u_packer/beat_data_q[40]$_DFFE_PP_/D
    shift FF hold:
          +6.3  u_regs/staged_load[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[641]$_DFF_P_/D
          +9.2  u_regs/staged_load[0]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[640]$_DFF_P_/D
          +9.4  u_delay/base0_ring_q[117]$_DFF_P_/QN  ->  u_delay/base0_ring_q[101]$_DFF_P_/D
          +9.4  u_regs/g_geometry[1].value[1]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[545]$_DFF_P_/D
          +9.7  u_cov/sample_q[120]$_DFF_P_/QN  ->  g_bank[1].u_bank/out_n_q[4]$_DFF_P_/SI
          +9.7  u_delay/base0_ring_q[190]$_DFF_P_/QN  ->  u_delay/base0_ring_q[93]$_DFF_P_/SI
          +9.7  u_regs/g_geometry[1].value[17]$_SDFF_PP0_/QN  ->  u_regs/active_inverted[561]$_DFF_P_/D
         +10.0  u_cov/g_subarray[1].g_ring.tail_q[8]$_DFF_P_/QN  ->  u_cov/g_subarray[1].g_ring.head_q[8]$_DFF_P_/SI
         +10.0  u_delay/base1_ring_q[195]$_DFF_P_/QN  ->  u_delay/base1_ring_q[179]$_DFF_P_/D
         +10.0  u_delay/pix_load[13]$_SDFFE_PP0P_/QN  ->  u_cov/load_frac_q[13]$_DFF_P_/D

7 Sign-off
==========

``make signoff`` ran the own checks beside ``signoff run`` in both modes
(2,324 s, most of it the ``routing`` check). Its closing line::

    SIGNOFF PASS mvbf_slice: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record

The ``lock`` check read N/A because the clone's parent folder holds no
locked limits. It was run again on its own with them in place
(``signoff run --only lock``, its own output folder) and passed, 2 of 2.
The goals passed: ``die_area_um2`` 69,718 (at most 69,720) and 9.9995
cycles a pixel and element. The committed views passed ``rebuilt``, 16 of
16. Coverage is 99.5% of lines and 91.4% of branches; the mutant draw
caught 30 of 30 and 18 of 20 control mutants.

The own checks gave::

    clock-report pass
    layout-metrics pass
    ir-final pass
    scan-flush pass
    four-state pass
    timing-model fail

The timing model check compared 392 port checks in each of four views.
Three were within 3 ps + 2% everywhere; in func at SS one port was not::

    timing_model ss func views: FAIL cfg_rdata[19] setup: figure 205.7
    against 199.9 ps, slack 9764.2 against 9772.5 ps, tolerance 7.0 ps

The model is the slower of the two there, so a parent's setup stays safe.
Its load at that pin reads 1.98 fF against 0.52 fF in the flat timing:
write_timing_model puts the extracted wire of each output's port net on
the pin as capacitance (1.45 fF on ``cfg_rdata[19]``). A trial with every
output pin's capacitance set to zero (commits e862099 and 4ebc49b, views
rebuilt on the same database) made the check worse: seven ``cfg_rdata``
outputs then read up to 10.1 ps fast in func at SS, which would be
optimistic for a parent. The tables therefore carry only part of the
wire, and the capacitance was restored (08d91d6). The six models were
then built again from the same database and equal the committed views
byte for byte (``signoff run --only rebuilt``, 16 of 16).

``make timing-model-selftest`` on the same views caught each of its seven
planted faults for the expected reason (a removed arc, a moved delay, a
removed port, a cut-off file, a missing file, a late table in the early
copy and a missing early copy). It fails as a whole, because its unplanted
case is the func SS model with the same ``cfg_rdata[19]`` miss. ``make signoff`` ended with an error
although sign-off passed.

The reading above was wrong about the cause, as found after this run on the
same views. The model is right, and the flat reference was short: read
into the slice instance alone, the block's SPEF left the capture pin off
each output port net, and OpenSTA then timed some of these nets as bare
pin loads (``cfg_rdata[19]`` with 0.04 fF of its 1.45 fF of wire). The
check now reads each output port net again as a wrapper net with the
capture pin (commit bde5044) and stops if one lacks its extracted wire. On
full-2's views it then passes every port at SS and FF, ``cfg_rdata[19]``
at 205.4 ps flat against 205.7 ps on the model, and the worst agreement is
0.64 of the tolerance (``cfg_wdata[1]``, setup in func at SS).

8 Open
======

* Release 1.0: a clean run at one commit, with the views of this flow
  already committed, so that ``rebuilt`` compares views that the run made
  on its own; then ``signoff run --release`` on its build, the record
  runs/release-1.0.rst and the tag. Full-2 does not qualify, because its
  ECO func pass changed during the run. Detailed routing came out slightly
  different on another machine (section 1), so the release run may not
  reproduce these views byte for byte; the models of one database do
  reproduce (section 7).
* The timing model check's one port (section 7).
* Hold buffers and spread (sections 4.1 and 4.2): the tree repair now reads
  the clock wires on the tree's layer (cd6b805, 2,193 hold buffers through
  global route in trial grt-m5); the trim should also judge the clock-gate
  subtrees at FF as well as SS.
* Margins: the worst hold is +6.5 ps at FF against +8.0 ps in eco-2. The
  ECO func pass judged setup on placement estimates for the nets it
  changed and reached +15.5 ps there; the flow's final extraction reads
  +8.7 ps and sign-off +17.6 ps.
* DRT-1231 on the scan-enable pins of two engine slot flops, met in every
  detailed route of the ECO stage.
