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

Release 1.0 is commit ed303a4, tagged `v1.0`. Its layout, views and
sign-off come from run rel-3, a fresh clone of ed303a4 with an empty build
folder, in which one call of `make signoff SIGNOFF_ARGS=--record` ran from
synthesis to the verdict. The session that started it ended during the ECO
func pass, and the same call was started again from the last saved stage
(the record of release 1.0). It ended in

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the locked limits in place, the pending list empty and all six own
checks passed, and `signoff run --release` on the same build ended in

    SIGNOFF PASS mvbf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Rel-3 repeats rel-2's layout: every repair inserted the same cells, and
all 16 committed views equal the ones it built. Setup is +9.5 ps at SS and
hold +34.0 / +20.0 / +8.6 ps at SS / TT / FF.

The flow after release 1.0 carries two changes that no clean run has taken
through sign-off yet:

- Hold repair uses the kit's delay cells HB1xp67 to HB4xp67, which the
  dont-use pattern for weak drives had barred. Run hold-1 repeated rel-3's
  tree repair and global route with them: 1,484 hold cells through global
  route against 2,193, with setup and hold after each stage within 1 ps of
  rel-3's (the record of run hold-1).
- A last ECO stage (`5_5_eco_vt.odb`) swaps cells on the failing setup
  paths of the final route to a faster threshold flavour of the same
  outline, so that no cell moves and no wire changes. On rel-3's routed
  database it swapped 7 cells and raised the flow's own setup at SS from
  +1.2 to +16.5 ps with hold unchanged at +8.6 ps.

Run full-3, a clean `make signoff SIGNOFF_ARGS=--record` in a fresh clone
with an empty build folder, started at af2e6ee. Its tree repair and global
route inserted 1,304, 1, 139 and 40 HB4xp67 hold cells (1,484 through
global route against rel-3's 2,193), with setup -0.8 ps and hold +10.0 ps
after the func pass of global routing, and its detailed route ended at 0
violations (5,811 s). The ECO shift pass added 730 hold cells (rel-3:
1,219) and then stopped with GRT-0116, overflow in the incremental global
route. Commit 223ed51 lets that route keep overflow, since the whole-block
detailed route after it must end at 0 violations, and routes it on the
main pass's layers and adjustment. The run went on at 223ed51 from the
saved detailed route: the shift pass reported an overflow of 1 (one M3
edge) and routed to 0 violations in 6,786 s, so the layout holds 2,214
hold cells before the ECO func pass. That pass was running at this
landing. The pass's own count of congestion markers read 0 because the
router wrote no report file, so that count is not a figure. Its build
folder is kept under `/var/cache`, and the same call continues from the
last saved stage.

Run tree-2 tried the tree stage again with the SRAM taps kept off trim and
SRAM driver nets. Its tree spreads over 34.1 / 29.6 / 29.0 ps at SS / TT /
FF on the tree's estimate against 80.0 / 52.7 / 38.6 ps, but one SRAM
clock came out 75 ps after the flop mean and the tree repair needed 115
more hold cells, so it is not in the flow (the record of run tree-2).

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Release 1.0 is run rel-3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | met: setup WNS +9.5 ps at SS in func (`g_bank[6]` accumulator, `step_q[4]` into `acc_q[21]`); the flow's own extraction reads +1.2 ps | rel-3 (release 1.0), ed303a4 |
| Hold at SS, TT and FF | met | met: worst +34.0 / +20.0 / +8.6 ps at SS / TT / FF, both modes | rel-3 (release 1.0), ed303a4 |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | rel-3 (release 1.0), ed303a4 |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | rel-3 (release 1.0), ed303a4 |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | rel-3 (release 1.0), ed303a4 |
| Clock tree | built, port registers near the mean | core_clk flops 519.1 to 589.5 ps at SS (spread 70.4 ps, 47.7 at TT, 39.9 at FF), SRAM clock pins 22 to 74 ps ahead of the mean by design | rel-3 (release 1.0), ed303a4 |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,707 to 1,708 flops, lockup latch in chain 7; scan flush passes every chain | rel-3 (release 1.0), ed303a4 |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%); die_area goal (at most 69,720 um2) passes at 69,718 um2 | rel-3 (release 1.0), ed303a4 |
| Starting utilization | 52% | 51.9% over the L at synthesis, 53.9% in the final layout | rel-3 (release 1.0), ed303a4 |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 26.6% of 121,218 logic cells | rel-3 (release 1.0), ed303a4 |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | rel-3 (release 1.0), ed303a4 |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.25% in sign-off at 83.7 mW, fed at the bump plan's points; own estimate 1.85% / 1.70% | rel-3 (release 1.0), ed303a4 |
| Routing, DRC, LVS | clean | 0 router violations after each ECO pass; `routing` (0 opens of 121,573 signal nets, 0 shorts, 0 violations, 765,696 um of wire), `drc` (258 rules on 143 of 714 windows) and `lvs` passed | rel-3 (release 1.0), ed303a4 |
| Cell count | about 52,000 | 107,581 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | synth-6, 4f4ae08 |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles, `SUBARRAY_LEN` = 4 | so-final2, 4f4ae08 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.4%; 29 of 30 (survivor 20, see below), 18 of 20 | rel-3 (release 1.0), ed303a4 |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed (`rtl`: 4 of 42,237 points by random simulation); `gatesim` 22 of 22 passed | rel-3 (release 1.0), ed303a4 |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met: worst slew 317.4 ps (limit 320), worst load 19.08 of 23.04 fF; neither Liberty nor the SDC limits fanout | rel-3 (release 1.0), ed303a4 |
| Hand-off views | LEF, timing model, GDS, stack script, straps and IR map | `make views` builds 20 views; 16 committed views pass `rebuilt`; the timing model check passes all 1,568 port checks at SS and FF (worst 0.44 of its tolerance) | rel-3 (release 1.0), ed303a4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, pending list empty, own checks 6 of 6 passed; `--release` SIGNOFF PASS, 30 passed, `record` 22 of 22 | rel-3 (release 1.0), ed303a4 |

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
`make timing-model` (an own check of `make signoff`); on rel-1's views every
port of both modes passes at SS and FF. `make timing-model-selftest` plants
seven faults (a removed arc, a moved delay, a removed port and broken or
missing files) and must catch each for its reason.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run: model and schedule self-tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and the flow through global placement and scan stitching with the floorplan check, `signoff run --early` on the placed database, the scan flush self-test and the layout checks on the stitched database |
| `make signoff` | everything from synthesis to GDS and the views, the own checks and `signoff run` in both modes (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make synth` | ORFS synthesis on the seven-layer platform variant into `build/mvbf_slice/synth.v` |
| `make count` / `make count-lengths` | cell counts as sign-off counts them, at the committed and trial subarray lengths |
| `make place` | floorplan, power grid, taps, scan flop swap, global placement, scan stitching, detailed placement with tie cells and the scan_en and test_mode trees |
| `make cts`, `make global-route`, `make route` | clock tree with skew trim and SRAM clock drivers, scan order by clock leaf, repair of each sign-off mode in a session of its own, global and detailed route |
| `make eco`, `make gds` | the ECO passes on the routed database (shift: ties, hold; func: slew, setup, hold; then setup by threshold swap on the final route), fill and GDS |
| `make views`, `make views-update` | the hand-off views, and their copy into `views/` |
| `make timing-model`, `make timing-model-selftest` | the Liberty models against the flat netlist and SPEF at SS and FF, and the same with planted faults |
| `make clock-report` | insertion and spread of core_clk at the flops, by clock-gate subtree, and at the SRAM clock pins, one corner a session |
| `make clock-split` | the spread of core_clk split into clock-gate subtrees, leaves and leaf sinks, on the placement estimate, a global route or saved guides |
| `make hold-links`, `make slew-cause` | hold misses after the tree by clock leaf of the path's registers, and the worst slews on extracted wires beside their placement estimates |
| `make hold-slack` | endpoints by hold slack band at FF on a database's global route, split into scan, data and other inputs |
| `make worst-paths`, `make cell-kinds` | the worst paths of each mode and corner with the ten worst of each over all path groups, and the instances of a layout by kind |
| `make layout-metrics`, `make layout-checks` | utilization over the L, SLVT share and strap shares, and the same with a planted fault each |
| `make ir-estimate`, `make ir-final` | static drop with the bump-map sources at placement and on the final database, with a map (`doc/ir_map_vdd.png`) |
| `make scan-flush` | a pattern through all eight chains of the final netlist, with length and inversion checked |
| `make four-state` | four-state simulation (Icarus) in which no control output may be unknown after reset |
| `make mutant-equivalence`, `make mutant-equivalence-selftest` | the two surviving control mutants and survivor 20 against the clean RTL, in lockstep simulation with random core resets and in a proof on the engine or the bank unit, and the same with four planted mutants that must be reported as not equivalent |
| `make layout-images` | the README pictures |

`build/` is a link to a folder under `/var/cache` on the development
machines and a plain folder elsewhere. Every stage is keyed to the content of
its inputs, so a restored `build/` reruns only what changed. The ECO stages
run outside CI, which stops after scan stitching.

## Tools

The project needs the machine's `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`, `setarch` (util-linux), Verilator, Icarus Verilog, SymbiYosys, KLayout and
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

- The flow after release 1.0 (hold delay cells, threshold-swap ECO stage)
  has not been through a clean run to sign-off. Its figures so far come
  from hold-1, which stopped after global route, and from the new stage
  run on rel-3's routed database.
- Hold buffers: 3,502 in release 1.0's final layout (1,725 tree repair,
  468 global route, 1,219 ECO shift, 90 ECO func) against 17,938 in eco-2;
  the aim of under 3,000 is missed after three tries in full runs (repair
  one mode a session in full-2, M5 clock wires in the tree repair in rel-1,
  a tighter tree in tree-1). The fourth, the kit's delay cells (hold-1),
  cuts the count through global route from 2,193 to 1,484 and would give
  about 2,500 in all if the ECO shift pass scales with the endpoints under
  16 ps, which is an estimate. What limits the count is the scan links: a
  link within one clock leaf keeps about 16 to 20 ps of hold at FF, so
  every link with a slightly late capture clock falls under the ECO's
  13 ps margin after routing (about 1,300 of them in rel-3).
- core_clk spread at the flops: 70.2 ps at SS (47.4 TT, 40.4 FF) on the
  routed tree, against 113.7 ps in eco-2 and an aim of about 50 ps. Three
  tries: the tree of full-2 (113.7 to 70.9 ps), tree-1's trial and tree-2's
  trial, which meets the aim on the tree's estimate (34.1 ps at SS) but
  puts one SRAM clock 75 ps late and costs 115 hold cells. The
  global route adds no spread (the record of run tree-1). The tree stage
  saves a tree that spreads over 80 ps at SS on its own estimate, where its
  trim reports 26 ps: the SRAM clock drivers, tapped after the trim on
  three trim buffers, add 19 ps, and the legalization or the trim's timing
  session the remaining 35 ps, not split yet. Tree-1's trial met the aim
  at global route (35.1 ps at SS) but has a known defect in its second SRAM
  tap and costs hold buffers, so it is not in the flow.
- Margins: setup +9.5 ps at SS in release 1.0's sign-off, and +1.2 ps on
  the flow's own extraction, under the +15.1 ps kept from eco-2; the ECO
  func pass reached +18.4 ps on its own view before routing the whole block
  again. The threshold-swap stage addresses this after release 1.0. Hold
  is +8.6 ps at FF. The worst slew in rel-1 is 317.6 ps against 320 ps, on
  an input of a placement buffer in an engine slot.
- Detailed routing after global route, and the whole-block route of each
  ECO pass, leave the engine slots' long nets with slews of up to 367 ps
  on extracted wires (45 pins in rel-1 after detailed routing); the ECO
  func pass repairs them, the flow before routing does not yet size such
  drivers (the record of run full-2, section 4.4).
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
- In release 1.0's sign-off the draw over all logic caught 29 of 30
  mutants (rel-1's sign-off caught 30 of 30 of its draw). Survivor 20 holds
  the chip enable of bank 3's SRAM at 1 (rtl/sram_256x128.v:14). Run mut20-1
  of the mutant-equivalence check (commit 6ac9f78) finds it equivalent at
  the outputs. Lockstep simulation over the eight seeds shows no mismatch
  in 1,572,665 cycles in which bank 3's enable differs, 1,415,559 of them
  with different read data. A proof on the bank unit (k-induction, 44 s)
  shows that both units write alike and that wr_ready and the pixel bus
  are equal from the last step of a pixel until the next rd_go. It assumes
  scan_en at 0, as the sign-off simulation holds it, and no even read
  request in steps 1 to 10 of a pixel, which the lockstep run counts and
  never sees. After a core reset the bus can differ, because the reset
  clocks the read registers, but no pixel is taken before the next full
  pixel has run. Two planted neighbours (bank 3's enable stuck at 0, its
  read register clocked a cycle early) are reported as not equivalent by
  both. With scan_en at 0 the mutant changes power only.
- Two control mutants survive in the draw, below the bar (18 of 20 caught,
  MVBF Slice Specification, section 13.2). Sign-off's proof of each ran out
  of time. `make mutant-equivalence` finds both equivalent at the outputs:
  lockstep simulation of the clean and mutated slice over eight seeds with
  random core resets of one to three cycles shows no mismatch, and a proof
  on the engine shows that the mutated logic changes no write that is
  read. Its self-test plants two mutants in the engine that change outputs and sees both
  reported. The proof of survivor 99 took 54 to 815 s in trials against a
  limit of 900 s. The survivors are 99, the core reset synchronizer's
  output held at 1 as the condition that clears `u_engine.u_mac.valid`
  (rtl/engine_mac.v:42), and 102, a slot's clock gate enable held on
  (rtl/factorization_engine.v:128).
- The `lock` check reads N/A in a clone whose parent folder holds no lock.
