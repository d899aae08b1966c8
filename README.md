# mvbf_slice

`mvbf_slice` is one of the eight angle-domain minimum-variance compounding
beamformer slices of an ultrafast ultrasound imaging processor. It takes
receive-focused IQ samples of 16 tilted plane-wave transmits on a 64-bit
AXI4-Stream, stores them in eight 256x128 SRAM banks, interpolates each
angle at the pixel's transmit delay, forms the spatially smoothed
angle-domain covariance, solves for minimum-variance weights by Cholesky
factorization and sends one compounded IQ pixel every 10 L core cycles on a
32-bit AXI4-Stream. It is built for ASAP7 with M8 and M9 removed, at
875 MHz, as an L-shaped hard macro of 334.0 x 208.7 um.

![routed layout](doc/layout_routed.png)

## Status

Run full-2 took the frozen RTL (commit 4f4ae08) from synthesis through the
clock tree, routing, the two ECO passes, GDS and the hand-off views in
an empty build folder, and `make signoff` ended in

    SIGNOFF PASS mvbf_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

(record of run full-2; `runs/signoff.csv` is written by its `--record`;
`signoff/pending` is empty). Five of the six own checks passed there; the
timing model check failed on one port of 392 in func at SS, so `make
signoff` itself ended with an error. The fault was in the check's flat
reference, not in the model (below): with the check of commit bde5044,
full-2's views pass on every port. The `lock` check was run again with
the locked limits in place and passed. The flow of full-2 is that of
commit 96cda6a, and its sign-off ran at commit 7085293, which adds the
committed views. Every figure below comes from
full-2 unless the table names another run.

The flow at HEAD differs from full-2's from the tree repair on: the tree
repair reads the clock wires on the tree's layer (commit cd6b805), the ECO
passes repair hold to 13 ps instead of 10 (189723f), and each ECO pass
routes the whole block again on its guides after its edits and fails on
any violation left (aa4cc9b). No run has yet taken this flow to sign-off.

Release 1.0 is not made yet. Full-2 cannot serve as the release run: its
ECO func pass was changed and rerun during the run (setup repair, commit
96cda6a), and the committed views were written from its own database.
Run rel-1, the release candidate, started from an empty build folder and
went through detailed routing with 2,193 hold buffers against full-2's
4,641; its ECO shift pass then left 1,437 route violations standing, which
the pass did not catch (the record of run rel-1, section 3). The passes now
route the whole block again, and both ended with 0 violations; rel-1 has
reached its final database and views, and its sign-off has not run yet.

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | met: setup WNS +17.6 ps at SS in func (`g_bank[6]` accumulator), +513.6 ps in shift | full-2, 7085293 |
| Hold at SS, TT and FF | met | met: worst +14.2 / +15.2 / +6.5 ps at SS / TT / FF, both modes | full-2, 7085293 |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | full-2, 7085293 |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | full-2, 7085293 |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | full-2, 7085293 |
| Clock tree | built, port registers near the mean | core_clk flops 516.5 to 587.3 ps at SS (spread 70.9 ps, 47.8 at TT, 35.3 at FF), SRAM clock pins 22 to 76 ps ahead of the mean by design | full-2, 7085293 |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,707 to 1,708 flops, lockup latch in chain 7; scan flush passes every chain | full-2, 7085293 |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%); die_area goal (at most 69,720 um2) passes at 69,718 um2 | full-2, 7085293 |
| Starting utilization | 52% | 51.9% over the L at synthesis, 54.1% in the final layout | full-2, 7085293 |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 26.3% of 122,459 logic cells | full-2, 7085293 |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | full-2, 7085293 |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.25% in sign-off at 83.7 mW, fed at the bump plan's points; own estimate 1.86% / 1.71% | full-2, 7085293 |
| Routing, DRC, LVS | clean | 0 router violations after each ECO pass; `routing` (0 opens of 122,814 signal nets, 0 shorts, 0 violations, 767,409 um of wire), `drc` (258 rules on 143 of 714 windows) and `lvs` passed | full-2, 7085293 |
| Cell count | about 52,000 | 107,581 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | synth-6, 4f4ae08 |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles, `SUBARRAY_LEN` = 4 | so-final2, 4f4ae08 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.4%; 30 of 30, 18 of 20 | full-2, 7085293 |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed (`rtl`: 4 of 42,237 points by random simulation); `gatesim` 22 of 22 passed | full-2, 7085293 |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met: worst slew 301.6 ps (limit 320), worst load 19.26 of 23.04 fF; neither Liberty nor the SDC limits fanout | full-2, 7085293 |
| Hand-off views | LEF, timing model, GDS, stack script, straps and IR map | `make views` builds 20 views; 16 committed views pass `rebuilt`; the timing model check passes all 1,568 port checks at SS and FF (worst 0.64 of its tolerance) with the check of bde5044; in full-2's own run of the older check one port failed | full-2, 7085293; check bde5044 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, pending list empty; own checks 5 of 6 passed (`timing-model` failed on one port, see below) | full-2, 7085293 |

## Hand-off views

`make views` writes every view of the final database into
`build/mvbf_slice/views/`, and `make views-update` copies the ones kept in
the repository into `views/`. Sign-off compares each committed view with the
one just built (`rebuilt`, 16 entries). The MVBF Slice Integration Notes,
section 7, say how each view is read.

| View | File | Kept in `views/` |
|---|---|---|
| LEF abstract of the L for the seven-layer stack | `mvbf_slice.lef` | yes |
| Liberty models, func and shift at SS, TT and FF, with early copies for hold | `mvbf_slice_<mode>_<corner>.lib`, `..._min.lib` | yes |
| Self-contained constraints of each mode | `mvbf_slice_<mode>.sdc` | yes |
| Bump sites and M7 feed points of each rail | `mvbf_slice_bumps.csv` | yes |
| Routed seven-layer GDS | `mvbf_slice.gds` | built only |
| Netlists without and with supply pins | `mvbf_slice.v`, `mvbf_slice_pg.v` | built only |
| Parasitics of the final extraction (one RC corner in the platform's rules) | `mvbf_slice.spef` | built only |
| Scan chain order with `scan_in` and `scan_out` of each chain | `mvbf_slice_scan.txt` | built only |

The Liberty models are checked against the flat netlist and its SPEF by
`make timing-model` (an own check of `make signoff`). On full-2's views
`make timing-model-selftest` caught each of its seven planted faults (a
removed arc, a moved delay, a removed port and broken or missing files),
and fails as a whole only on its unplanted case, the func SS model with
the `cfg_rdata[19]` miss listed below.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run: model and schedule self-tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and the flow through global placement and scan stitching with the floorplan check, `signoff run --early` on the placed database, the scan flush self-test and the layout checks on the stitched database |
| `make signoff` | everything from synthesis to GDS and the views, the own checks and `signoff run` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make synth` | ORFS synthesis on the seven-layer platform variant into `build/mvbf_slice/synth.v` |
| `make count` / `make count-lengths` | cell counts as sign-off counts them, at the committed and trial subarray lengths |
| `make place` | floorplan, power grid, taps, scan flop swap, global placement, scan stitching, detailed placement with tie cells and the scan_en and test_mode trees |
| `make cts`, `make global-route`, `make route` | clock tree with skew trim and SRAM clock drivers, scan order by clock leaf, repair of each sign-off mode in a session of its own, global and detailed route |
| `make eco`, `make gds` | the ECO passes on the routed database (shift: ties, hold; func: slew, setup, hold), fill and GDS |
| `make views`, `make views-update` | the hand-off views, and their copy into `views/` |
| `make timing-model`, `make timing-model-selftest` | the Liberty models against the flat netlist and SPEF at SS and FF, and the same with planted faults |
| `make clock-report` | insertion and spread of core_clk at the flops, by clock-gate subtree, and at the SRAM clock pins, one corner a session |
| `make hold-links`, `make slew-cause` | hold misses after the tree by clock leaf of the path's registers, and the worst slews on extracted wires beside their placement estimates |
| `make worst-paths`, `make cell-kinds` | the worst paths of each mode and corner, and the instances of a layout by kind |
| `make layout-metrics`, `make layout-checks` | utilization over the L, SLVT share and strap shares, and the same with a planted fault each |
| `make ir-estimate`, `make ir-final` | static drop with the bump-map sources at placement and on the final database, with a map (`doc/ir_map_vdd.png`) |
| `make scan-flush` | a pattern through all eight chains of the final netlist, with length and inversion checked |
| `make four-state` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make layout-images` | the README pictures |

`build/` is a link to a folder under `/var/cache` on the development
machines and a plain folder elsewhere. Every stage is keyed to the content of
its inputs, so a restored `build/` reruns only what changed. The ECO stages
run outside CI, which stops after scan stitching.

## Tools

The project needs the machine's `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy and pytest. `.ci/run` checks for the tools and installs
the Python packages.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, arithmetic, schedule, memories, clocking, floorplan, timing, accuracy and cell count |
| `doc/interface.rst` | ports, streams, registers, resets and collisions |
| `doc/integration.rst` | the datasheet for chip integration: outline, pins, clocks and budgets, resets, power feed, views and known limitations |
| `doc/design_review.rst` | review findings and the checks that cover them |
| `runs/` | the run table, `signoff.csv` and the records of runs that decided something |

## Open and known weak

- The timing model check failed in full-2's `make signoff` on one of its
  1,568 port checks (`cfg_rdata[19]`, func, SS). The cause was the check's
  flat reference: the block's SPEF read into the wrapper's instance left
  some output port nets without their wire (0.04 fF of 1.45 fF there).
  The check now reads each output port net again with the capture pin and
  stops if one lacks its wire (commit bde5044); on full-2's views it passes
  every port, `cfg_rdata[19]` at 205.4 ps flat against 205.7 ps on the
  model, and its self-test still catches all seven planted faults. No
  `make signoff` has yet run with it.
- Release 1.0 is not made: run rel-1 is its candidate (above), and the
  views of its database still have to be committed before its sign-off,
  `signoff run --release` and the tag.
- Until commit 5cd8f13 an ECO pass saved its database without checking
  the router's violation count; full-2's passes ended with 0, and rel-1's
  shift pass did not.
- Hold buffers: 4,715 in the final layout against 17,938 in eco-2, but the
  aim of under 3,000 is missed. Almost all of them (4,464) come from the
  tree repair, on data and scan inputs between registers of different
  clock-gate subtrees, whose clocks part by up to 67 ps at FF on the
  repair's clock wire estimate (the record of run full-2, section 4.1).
  With the repair reading the clock wires on the tree's layer (commit
  cd6b805, after full-2), trial run grt-m5 needed 2,193 hold buffers
  through global route against full-2's 4,641; no run has yet taken that
  change to sign-off.
- core_clk spread at the flops: 70.9 ps at SS (47.8 TT, 35.3 FF) on the
  routed tree, against 113.7 ps in eco-2 and an aim of about 50 ps.
- Margins are thinner than in eco-2: setup +8.7 ps in the flow's final view (+17.6 ps in sign-off) at SS against
  +15.1 ps, hold +6.5 ps at FF in sign-off against +8.0 ps. The ECO func pass repaired
  setup to +15.5 ps on its own view, where changed nets carry placement
  estimates, and the final extraction gave back about 7 ps.
- Detailed routing and each ECO reroute stop once with DRT-1231 on a
  scan-enable pin of an engine slot's storage flop; the ECO stage reroutes
  about 280 nets around it each time, clock leaf nets among them.
- Two engine nets with weak drivers routed 1.6 times their pin box through
  up to 126 vias and passed the slew limit after detailed routing; the ECO
  func pass repairs them, the flow before routing does not yet size such
  drivers (the record of run full-2, section 4.4).
- Synthesis names some nets after the absolute path of the RTL file, so the
  netlist text depends on where the checkout lies (timing does not).
- Cell count: 107,581 logic cells at synthesis against the specification's
  about 52,000. `size` passes against the limit's 104,000, read as the
  planned size (MVBF Slice Specification, section 12).
- `rtl` passes, but 4 of its 42,237 compare points rest on 20,000 random
  cycles, not on a proof.
- `drc` runs the deck on 143 of the die's 714 windows, as sign-off draws
  them; the `antenna` check does not apply, since the kit has no antenna
  rules.
- SRAM power and drop rest on the SRAM's stated power (typical view only);
  activity comes from a run without cell delays, so glitch power is left
  out.
- Two control mutants survive in the draw, below the bar (18 of 20 caught,
  MVBF Slice Specification, section 13.2).
- The `lock` check reads N/A in a clone whose parent folder holds no lock;
  in full-2 it was run again with the lock in place and passed.
