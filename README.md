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

The layout, views and sign-off figures in this repository come from run
full-5 (the record of run full-5), the first layout of the RTL with the
register-port mend: a register access that a core reset hits after the core
has acknowledged it is withdrawn and started again after the reset (MVBF
Slice Interface Specification, section 5). Full-5 ran `make signoff
SIGNOFF_ARGS=--record` in a fresh clone with the locked limits beside it and
an empty build folder, from synthesis to the views at commit 11f24ff; the
views it built were committed (a262c1a) and the same call ran again, every
stage up to date by its key, for the own checks and `signoff run`. It ended
in

    signoff: own checks 5 passed, 1 failed; SIGNOFF PASS mvbf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the pending list empty and the `die_area` goal passing at
69,718.3 um2. The own check that failed was the timing model check, whose
flat reference had lost the wire of the core_clk port net; after its fix
(8904c41) it passes on full-5's views. Full-5 is release 1.2 (tag `v1.2`,
the record of release 1.2): on the same build at 8904c41, the own checks
and `signoff run --release` ended in

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.1 (tag `v1.1`, run full-4) and 1.0 (tag `v1.0`, run rel-3) are
layouts of the RTL before the mend. The mend went through a new run, not an
ECO, so no ECO patch or script was added.

| Figure | full-4 (release 1.1) | full-5 (release 1.2) |
|---|---|---|
| Setup, func at SS (sign-off / flow) | +19.9 / +17.9 ps | +23.4 / +16.9 ps |
| Hold at SS / TT / FF | +34.1 / +20.2 / +11.2 ps | +31.7 / +18.8 / +12.2 ps |
| Hold cells in the layout | 2,280 HB4xp67 | 2,304 HB4xp67 |
| Logic cells in the layout | 119,990 | 120,246 |
| Worst slew (limit 320 ps) | 306.8 ps | 308.5 ps |
| Power at TT, static drop VDD / VSS | 83.58 mW, 1.48% / 1.25% | 83.05 mW, 1.48% / 1.23% |
| core_clk spread SS / TT / FF | 70.9 / 47.8 / 37.8 ps | 46.8 / 33.1 / 29.9 ps |
| Detailed route, ECO shift, ECO func | 2,971, 3,161, 3,332 s | 2,464, 2,904, 3,403 s |

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Full-5's figures are of the
layout in this repository, release 1.2; release 1.1 is run full-4 and
release 1.0 run rel-3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | met: setup WNS +23.4 ps at SS in func (`u_delay/pix_valid` into the enable of `u_cov/u_gate_sample`); the flow's own extraction reads +16.9 ps | full-5, a262c1a |
| Hold at SS, TT and FF | met | met: worst +31.7 / +18.8 / +12.2 ps at SS / TT / FF, both modes | full-5, a262c1a |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | full-5, a262c1a |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | full-5, a262c1a |
| Register port against a core reset | no port accepts a transfer while the logic behind it is in reset | met outside the synchronizer's window of interface section 5, not within it (open items); `reset_sweep` passes 140 of 140 steps against that section | full-5, a262c1a |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | full-5, a262c1a |
| Clock tree | built, port registers near the mean | core_clk flops 545.3 to 592.1 ps at SS (spread 46.8 ps, 33.1 at TT, 29.9 at FF); SRAM clock pins 55 to 84 ps ahead of the mean, but bank 1's 35.6 ps behind it | full-5, a262c1a |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,708 to 1,709 flops, lockup latch in chain 7; scan flush passes every chain | full-5, a262c1a |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%); die_area goal (at most 69,720 um2) passes at 69,718 um2 | full-5, a262c1a |
| Starting utilization | 52% | 51.9% over the L at synthesis, 53.9% in the final layout | full-5, a262c1a |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 26.8% of 120,246 logic cells | full-5, a262c1a |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | full-5, a262c1a |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.23% in sign-off at 83.0 mW, fed at the bump plan's points; own estimate 1.85% / 1.74% | full-5, a262c1a |
| Routing, DRC, LVS | clean | 0 router violations after each ECO pass; `routing` (0 opens of 120,650 signal nets, 0 shorts, 0 violations, 769,495 um of wire), `drc` (143 of 714 windows) and `lvs` passed | full-5, a262c1a |
| Cell count | about 52,000 | 107,602 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | full-5, 11f24ff |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles on average, `SUBARRAY_LEN` = 4 | full-5, a262c1a |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.4%; 29 of 30 (26 set aside by rule and redrawn), 18 of 20 | full-5, a262c1a |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed (`rtl`: 5 of 42,249 points by random simulation); `gatesim` 24 of 24 passed | full-5, a262c1a |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met: worst slew 308.5 ps (limit 320), worst load 21.15 of 23.04 fF; neither Liberty nor the SDC limits fanout | full-5, a262c1a |
| Hand-off views | LEF, timing model, GDS, stack script, straps and IR map | `make views` builds 20 views; 16 committed views pass `rebuilt`; the timing model check passes at SS and FF in both modes (worst 0.75 of its tolerance) | full-5, 8904c41 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in the record run and 30 with `--release`, pending list empty, own checks 6 of 6 passed in the release run | full-5, 8904c41 |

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
`make timing-model` (an own check of `make signoff`). On full-5's views
every port of both modes passes at SS and FF (worst 0.75 of the tolerance
of 3 ps + 2% of the path delay, at SS; commit 8904c41). `make
timing-model-selftest` plants seven faults in the models (a removed arc, a
moved delay, a removed port and broken or missing files) and one in the
flat reference (the core_clk port net left out of its SPEF), and must
catch each for its reason.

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

- Register port against a core reset: an access that the core has
  acknowledged when a core reset hits it is withdrawn and started again
  after the reset (MVBF Slice Interface Specification, section 5). The port
  learns of the reset through a two-flop synchronizer, so an access whose
  `cfg_ack` rises from two `core_clk` cycles before the reset takes effect
  to two `cfg_clk` cycles and one `core_clk` cycle after it can still
  complete on its first acknowledge: its `cfg_ack` can rise while the
  reset holds, and a read can return the value from before the reset. The
  requirement that no port accepts a transfer while the logic behind it is
  in reset is therefore not met by the register port in that window.
  Closing it would need either an unsynchronized path from the core reset
  to `cfg_ack` or `cfg_rdata`, outside the crossings of the MVBF Slice
  Specification, section 7 (two-flop synchronizers only), or a core reset
  that waits for the register port, which would then not take effect
  without `cfg_clk`. Neither is made; it needs a decision on the
  specification. The bench run `reset_sweep` judges every step
  of its sweep against this window (71 of its 140 steps fall in it).
- Electrical: the ECO func pass of full-5 still repaired slew, four buffers
  in four nets (`u_engine/_00383_`, `u_engine/g_slot[0].u_slot/_04573_`,
  `u_delay/net17180` and one more). The same nets read 255.8 to 274.5 ps on
  the global route, where the repair works to the full 320 ps limit, so a
  net between about 250 and 320 ps there can end over the limit once
  routed (the records of runs full-2, section 4.4, and full-5, section 5).
  After the ECO passes the worst slew is 308.5 ps.
- Hold cells: 2,304 in full-5's layout (1,627 and 1 in the tree repair,
  103 and 19 at global route, 494 and 60 in the ECO passes), under the aim
  of 3,000.
- core_clk spread at the flops: 46.8 ps at SS (33.1 TT, 29.9 FF) in full-5,
  within the aim of about 50 ps, against 70.9 ps in full-4 with the same
  tree stage. No flow change made it, so it may not repeat: three tries
  at the tree stage (full-2's tree, tree-1 and tree-2) did not meet the aim
  (the records of runs tree-1 and tree-2). In full-5 bank 1's SRAM clock
  arrives 35.6 ps after the flop mean at SS where the others lead it.
- Margins are met in full-5: setup +23.4 ps at SS in sign-off (+16.9 ps on
  the flow's extraction) against the +15.1 ps kept from eco-2, hold
  +12.2 ps at FF against +8.0 ps. The flow's setup rests on the
  threshold-swap stage (+11.7 to +16.9 ps with nine swaps).
- Releases: release 1.2 (tag `v1.2`) is full-5, the layout in this
  repository. Release 1.0 (tag `v1.0`) is rel-3's layout and release 1.1
  (tag `v1.1`) full-4's, both of the RTL before the register-port mend.
- Cell count: 107,602 logic cells at synthesis against the specification's
  about 52,000. `size` passes against the limit's 104,000, read as the
  planned size (MVBF Slice Specification, section 12).
- `rtl` passes, but 5 of its 42,249 compare points rest on 20,000 random
  cycles, not on a proof.
- `drc` runs the deck on 143 of the die's 714 windows, as sign-off draws
  them; the `antenna` check does not apply, since the kit has no antenna
  rules.
- SRAM power and drop rest on the SRAM's stated power (typical view only);
  activity comes from a run without cell delays, so glitch power is left
  out.
- In full-5's sign-off the draw over all logic caught 29 of 30 mutants,
  with mutant 26 set aside by the sign-off's rule and redrawn. The survivor,
  21, holds the chip enable of bank 3's SRAM at 1 (rtl/sram_256x128.v:14);
  it is the mutant that earlier draws numbered 20 (in full-4 it was set
  aside by rule). Run mut20-1 of the mutant-equivalence check (commit
  6ac9f78) finds it equivalent at the outputs. Lockstep simulation over the
  eight seeds shows no mismatch in 1,572,665 cycles in which bank 3's
  enable differs, 1,415,559 of them with different read data. A proof on
  the bank unit (k-induction, 44 s) shows that both units write alike and
  that wr_ready and the pixel bus are equal from the last step of a pixel
  until the next rd_go. It assumes scan_en at 0, as the sign-off simulation
  holds it, and no even read request in steps 1 to 10 of a pixel, which the
  lockstep run counts and never sees. After a core reset the bus can
  differ, because the reset clocks the read registers, but no pixel is
  taken before the next full pixel has run. Two planted neighbours (bank
  3's enable stuck at 0, its read register clocked a cycle early) are
  reported as not equivalent by both. With scan_en at 0 the mutant changes
  power only. The draw on the mended register file first left a survivor
  in the repeated write; the `malformed` run now catches it.
- Two control mutants survive in the draw, below the bar (18 of 20 caught,
  MVBF Slice Specification, section 13.2). Sign-off's proof of each ran out
  of time. `make mutant-equivalence` finds both equivalent at the outputs:
  lockstep simulation of the clean and mutated slice over eight seeds with
  random core resets of one to three cycles shows no mismatch, and a proof
  on the engine shows that the mutated logic changes no write that is
  read. Its self-test plants four mutants that change outputs, two in the
  engine and two in the bank unit, and sees each reported. The proof of
  survivor 99 took 54 to 815 s in trials against a limit of 900 s. The
  survivors are 99, the core reset synchronizer's output held at 1 as the
  condition that clears `u_engine.u_mac.valid` (rtl/engine_mac.v:42), and
  102, a slot's clock gate enable held on (rtl/factorization_engine.v:128).
- The `lock` check reads N/A in a clone whose parent folder holds no lock.
