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

Release 1.1 is tagged `v1.1` (the record of release 1.1). Its layout,
views and sign-off figures, the ones in this repository, come from run
full-4 (the record of run full-4): a fresh clone with the locked limits
beside it and an empty build folder, in which `make signoff
SIGNOFF_ARGS=--record` ran from synthesis to the views at commit 7115876,
stopped once so that the Liberty views it built could be committed
(7f56fd5), and was then called again, with every stage up to date by its
key, for the own checks and `signoff run`. It ended in

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the pending list empty and the `die_area` goal passing at
69,718.3 um2, and `signoff run --release` on the same build (commit
8cfc80d) ended in

    SIGNOFF PASS mvbf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Against release 1.0 (commit ed303a4, tag `v1.0`, run rel-3)
the flow now repairs hold with the kit's delay cells, lets the ECO passes'
incremental global route keep overflow that the whole-block detailed route
then clears, and ends with a threshold-swap stage on the final route:

| Figure | rel-3 (release 1.0) | full-4 |
|---|---|---|
| Setup, func at SS (sign-off / flow) | +9.5 / +1.2 ps | +19.9 / +17.9 ps |
| Hold at SS / TT / FF | +34.0 / +20.0 / +8.6 ps | +34.1 / +20.2 / +11.2 ps |
| Hold cells in the layout | 3,502 BUFx2 | 2,280 HB4xp67 |
| Logic cells in the layout | 121,218 | 119,990 |
| Worst slew (limit 320 ps) | 317.4 ps | 306.8 ps |
| Power at TT, static drop VDD / VSS | 83.66 mW, 1.48% / 1.25% | 83.58 mW, 1.48% / 1.25% |
| core_clk spread SS / TT / FF | 70.4 / 47.7 / 39.9 ps | 70.9 / 47.8 / 37.8 ps |
| Detailed route, ECO shift, ECO func (rel-3 on a slower, shared machine) | 6,027, 5,913, 6,743 s | 2,971, 3,161, 3,332 s |

Every stage of full-4 through the ECO shift pass repeated run full-3, an
earlier clean run of the same flow whose build folder was lost before its
ECO func pass. Full-3 showed two faults that commits 223ed51 and 7115876
fixed: its ECO shift pass stopped with GRT-0116 on the overflow of its
incremental global route, and the pass then printed "0 congestion markers"
where the router had written no report. The pass now says that no report
was written and points to the route's overflow table (1 in the shift pass,
0 in the func pass).

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Full-4's figures are of the
layout in this repository (release 1.1); release 1.0 is run rel-3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | met: setup WNS +19.9 ps at SS in func (`u_cov/sample_q[34]` into `u_cov/g_lag[2].u_mult/a_q[31]`); the flow's own extraction reads +17.9 ps | full-4, 7f56fd5 |
| Hold at SS, TT and FF | met | met: worst +34.1 / +20.2 / +11.2 ps at SS / TT / FF, both modes | full-4, 7f56fd5 |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | full-4, 7f56fd5 |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | full-4, 7f56fd5 |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | full-4, 7f56fd5 |
| Clock tree | built, port registers near the mean | core_clk flops 516.2 to 587.1 ps at SS (spread 70.9 ps, 47.8 at TT, 37.8 at FF), SRAM clock pins 22 to 75 ps ahead of the mean by design | full-4, 7f56fd5 |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,707 to 1,708 flops, lockup latch in chain 7; scan flush passes every chain | full-4, 7f56fd5 |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%); die_area goal (at most 69,720 um2) passes at 69,718 um2 | full-4, 7f56fd5 |
| Starting utilization | 52% | 51.9% over the L at synthesis, 53.9% in the final layout | full-4, 7f56fd5 |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 26.9% of 119,990 logic cells | full-4, 7f56fd5 |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | full-4, 7f56fd5 |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.25% in sign-off at 83.6 mW, fed at the bump plan's points; own estimate 1.84% / 1.69% | full-4, 7f56fd5 |
| Routing, DRC, LVS | clean | 0 router violations after each ECO pass; `routing` (0 opens of 120,345 signal nets, 0 shorts, 0 violations, 765,285 um of wire), `drc` (258 rules on 143 of 714 windows) and `lvs` passed | full-4, 7f56fd5 |
| Cell count | about 52,000 | 107,581 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | synth-6, 4f4ae08 |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles, `SUBARRAY_LEN` = 4 | so-final2, 4f4ae08 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.4%; 30 of 30 (20 and 26 set aside by rule and redrawn), 18 of 20 | full-4, 7f56fd5 |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed (`rtl`: 4 of 42,237 points by random simulation); `gatesim` 22 of 22 passed | full-4, 7f56fd5 |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met: worst slew 306.8 ps (limit 320), worst load 19.15 of 23.04 fF; neither Liberty nor the SDC limits fanout | full-4, 7f56fd5 |
| Hand-off views | LEF, timing model, GDS, stack script, straps and IR map | `make views` builds 20 views; 16 committed views pass `rebuilt`; the timing model check passes all 1,568 port checks at SS and FF (worst 0.43 of its tolerance) | full-4, 7f56fd5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, pending list empty, own checks 6 of 6 passed; `--release` SIGNOFF PASS, 30 passed, `record` 22 of 22 | full-4, 7f56fd5 and 8cfc80d |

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
`make timing-model` (an own check of `make signoff`); on full-4's views every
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

- Hold cells: 2,280 in full-4's layout (1,304 and 1 in the tree repair,
  139 and 40 at global route, 730 and 66 in the ECO passes), under the aim
  of 3,000, against 17,938 in eco-2 and 3,502 in release 1.0. The ECO
  shift pass still adds 730: the scan links within one clock leaf keep
  about 16 to 20 ps of hold at FF on the global route's estimate, and the
  routed wires put 821 endpoints under the pass's 13 ps margin.
- core_clk spread at the flops: 70.9 ps at SS (47.8 TT, 37.8 FF) in
  full-4, against 113.7 ps in eco-2 and an aim of about 50 ps, missed
  after three tries: the tree of full-2 (113.7 to 70.9 ps), and the trials
  tree-1 and tree-2, which met the aim on the tree's estimate (35.1 and
  34.1 ps at SS) but put one SRAM clock late and cost hold cells, so
  neither is in the flow. What limits it is the tree stage's trim: the
  saved tree spreads over 80 ps at SS on its own estimate where the trim
  reports 26 ps; the SRAM clock drivers, tapped after the trim, add
  19 ps, and the legalization or the trim's timing session the remaining
  35 ps, not split yet. The global route adds no spread (the record of
  run tree-1).
- Electrical: the ECO func pass of full-4 still repaired slew on the
  routed wires, four buffers in three nets in and beside engine slot 1
  (worst 373.6 ps against 320 ps, on the loads of `u_engine/_00052_`, a
  NOR2x2 with 16 loads). The flow before routing does not yet size a
  weak driver on a long net with many loads for the detour and via
  stacks of its routed wire (the records of runs full-2, section 4.4, and
  full-4, section 4.4). After the ECO passes the worst slew is 306.8 ps.
- Margins are met in full-4: setup +19.9 ps at SS in sign-off (+17.9 ps
  on the flow's extraction) against the +15.1 ps kept from eco-2, hold
  +11.2 ps at FF against +8.0 ps. The setup rests on the threshold-swap
  stage, which raised the flow's figure from +0.6 to +17.9 ps with four
  swaps.
- Release 1.0 (tag `v1.0`) is rel-3's layout; release 1.1 (tag `v1.1`)
  and the views and figures of this repository are full-4's.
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
- In full-4's sign-off the draw over all logic caught 30 of 30 mutants,
  with mutants 20 and 26 set aside by the sign-off's rule (a change of a
  RAM's idle pins, unused reads, order of words or scan mode) and redrawn.
  In release 1.0's sign-off the draw caught 29 of 30. Survivor 20 holds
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
  read. Its self-test plants four mutants that change outputs, two in the
  engine and two in the bank unit, and sees each reported. The proof of survivor 99 took 54 to 815 s in trials against a
  limit of 900 s. The survivors are 99, the core reset synchronizer's
  output held at 1 as the condition that clears `u_engine.u_mac.valid`
  (rtl/engine_mac.v:42), and 102, a slot's clock gate enable held on
  (rtl/factorization_engine.v:128).
- The `lock` check reads N/A in a clone whose parent folder holds no lock.
