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
full-6 (the record of run full-6), the layout of the RTL in which a
register write acknowledged after a core reset begins is applied again
after the reset (MVBF Slice Interface Specification, section 5; RTL commit
68c2f4c). Full-6 ran `make signoff SIGNOFF_ARGS=--record` in a fresh clone
with the locked limits beside it and an empty build folder, from synthesis
to the views at commit 68c2f4c; the views it built were committed (b4acc4c)
and the same call ran again, every stage up to date by its key, for the own
checks and `signoff run`. It ended in

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the pending list empty and the `die_area` goal passing at
69,718.3 um2. Full-6 is release 1.3 (tag `v1.3`, the record of release
1.3): on the same build at c56fe8d, the own checks and `signoff run
--release` ended in

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The change went through a new run, not an ECO, so no ECO patch or script
was added. Releases 1.2 (tag `v1.2`, run full-5), 1.1 (tag `v1.1`, run
full-4) and 1.0 (tag `v1.0`, run rel-3) are layouts of the RTL before this
change.

Since full-6 the bench has changed and the RTL has not: the `core_reset`
run ends with a one-edge core reset after 600 core cycles of
`m_axis_tready` low, which reaches the delay generator's wait for the
pixel bus (`go_wait_q`) in reset (MVBF Slice Specification, section 13).
Run func-7 (`signoff run --only lock,design,bench,mutants,coverage` at
624ea91) passes every run with the same coverage and mutant figures as
before. The gate-level runs of full-6 and of release 1.3 ran `core_reset`
without that reset, and no gate-level run of it has been made since.

| Figure | full-5 (release 1.2) | full-6 (release 1.3) |
|---|---|---|
| Setup, func at SS (sign-off / flow) | +23.4 / +16.9 ps | +24.5 / +16.7 ps |
| Hold at SS / TT / FF | +31.7 / +18.8 / +12.2 ps | +27.0 / +18.3 / +11.6 ps |
| Hold cells in the layout | 2,304 HB4xp67 | 2,564 HB4xp67 |
| Logic cells in the layout | 120,246 | 120,156 |
| Worst slew (limit 320 ps) | 308.5 ps | 307.3 ps |
| Power at TT, static drop VDD / VSS | 83.05 mW, 1.48% / 1.23% | 82.74 mW, 1.48% / 1.24% |
| core_clk spread SS / TT / FF | 46.8 / 33.1 / 29.9 ps | 48.1 / 39.6 / 34.2 ps |
| Detailed route, ECO shift, ECO func | 2,464, 2,904, 3,403 s | 2,672, 3,053, 3,031 s |

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it. Full-6's figures are of the
layout in this repository; releases 1.2, 1.1 and 1.0 are runs full-5,
full-4 and rel-3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | met: setup WNS +24.5 ps at SS in func (`g_bank[7].u_bank/step_q[3]` into `out_n_q[43]`); the flow's own extraction reads +16.7 ps | full-6, b4acc4c |
| Hold at SS, TT and FF | met | met: worst +27.0 / +18.3 / +11.6 ps at SS / TT / FF, both modes | full-6, b4acc4c |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | full-6, b4acc4c |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | full-6, b4acc4c |
| Register port against a core reset | no port accepts a transfer while the logic behind it is in reset | met, with the one case that interface section 5 states: in the synchronizer's window `cfg_ack` can report an access that the core performed before the reset took effect, and a write of it is applied again after the reset; `reset_sweep` passes 172 of 172 sweep steps, 10 of 10 port-reset steps and 21 of 21 in-flight steps, and fails 30 of 172 on release 1.2's RTL | full-6, b4acc4c |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | full-6, b4acc4c |
| Clock tree | built, port registers near the mean | core_clk flops 570.9 to 619.0 ps at SS (spread 48.1 ps, 39.6 at TT, 34.2 at FF); SRAM clock pins 48 to 84 ps ahead of the mean | full-6, b4acc4c |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,708 to 1,709 flops, lockup latch in chain 7; scan flush passes every chain | full-6, b4acc4c |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%); die_area goal (at most 69,720 um2) passes at 69,718 um2 | full-6, b4acc4c |
| Starting utilization | 52% | 51.8% over the L at synthesis, 53.9% in the final layout | full-6, b4acc4c |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 26.8% of 120,156 logic cells | full-6, b4acc4c |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | full-6, b4acc4c |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.24% in sign-off at 82.7 mW, fed at the bump plan's points; own estimate 1.93% / 1.84% | full-6, b4acc4c |
| Routing, DRC, LVS | clean | 0 router violations after each ECO pass; `routing` (0 opens of 120,546 signal nets, 0 shorts, 0 violations, 770,826 um of wire), `drc` (143 of 714 windows) and `lvs` passed | full-6, b4acc4c |
| Cell count | about 52,000 | 107,365 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | full-6, 68c2f4c |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles on average, `SUBARRAY_LEN` = 4 | full-6, b4acc4c |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.5%; 29 of 30 (26 set aside by rule and redrawn), 18 of 20 | full-6, b4acc4c; the same in func-7, 624ea91 |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed (`rtl`: 6 of 42,252 points by random simulation); `gatesim` 24 of 24 passed, with the bench before 624ea91 | full-6, b4acc4c |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met: worst slew 307.3 ps (limit 320), worst load 18.96 of 23.04 fF; neither Liberty nor the SDC limits fanout | full-6, b4acc4c |
| Hand-off views | LEF, timing model, GDS, stack script, straps and IR map | `make views` builds 20 views; 16 committed views pass `rebuilt`; the timing model check passes at SS and FF in both modes (worst 0.48 of its tolerance) | full-6, b4acc4c |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed in the record run and 30 with `--release`, pending list empty, own checks 6 of 6 passed in both | full-6, c56fe8d |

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
`make timing-model` (an own check of `make signoff`). On full-6's views
every port of both modes passes at SS and FF (worst 0.48 of the tolerance
of 3 ps + 2% of the path delay, at SS). `make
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
  to two `cfg_clk` cycles and one `core_clk` cycle after it can complete on
  its first acknowledge while the reset holds, and a read can then return
  the value from before the reset. Such an access was performed by the core
  before the reset took effect, and a write of it is applied again after
  the reset (RTL 68c2f4c). A register-port reset that takes effect two
  `cfg_clk` cycles or more before the core reset ends cancels that repeat,
  because the port clears its held write in its reset, the same clear that
  keeps power-up values from being written when `core_rst_n` rises in the
  power-up order of that section. The bench run `reset_sweep`
  judges 172 sweep steps against section 5 (every write whose `cfg_ack`
  rises after `core_rst_n` falls must read back its value), 10 steps of a
  port reset after such a write and 21 steps of a one-edge port reset on a
  write in flight; release 1.2's RTL fails 30 of the 172.
- The core reads the request's write bit (`xreq_we`) directly, as qualified
  data, in the hold of `xack_level` and in `redo`. It holds whenever the
  core uses it, except when a register-port reset clears it while a core
  reset holds a write. A port reset whose clear meets the last `core_clk`
  cycle of the core reset can leave `redo` metastable, and the repeat can
  then reach some bits of a counter it clears and not others. No bench run
  exercises that phase, and sign-off's crossing check judges structure
  only.
- The acknowledge synchronizer's high reset value and the clear of
  `xreq_we` in the first cycle after a port reset are exercised only by the
  in-flight sweep's earliest port reset phase (11.5 ns after `cfg_req`),
  where each fails steps when removed.
- Electrical: the ECO func pass of full-6 still repaired slew, four buffers
  on two nets (`runs/full-6.eco_func.changes`). The repair at global route
  works to the full 320 ps limit, so a net between about 250 and 320 ps
  there can end over the limit once routed (the records of runs full-2,
  section 4.4, and full-5, section 5). After the ECO passes the worst slew
  is 307.3 ps.
- Hold cells: 2,564 in full-6's layout (1,580 and 1 in the tree repair,
  264 and 59 at global route, 622 and 38 in the ECO passes), under the aim
  of 3,000 but 260 more than full-5.
- core_clk spread at the flops: 48.1 ps at SS (39.6 TT, 34.2 FF) in full-6,
  within the aim of about 50 ps, and 46.8 ps in full-5, against 70.9 ps in
  full-4 with the same tree stage. No flow change made it, so it may not
  repeat: three tries at the tree stage (full-2's tree, tree-1 and tree-2)
  did not meet the aim (the records of runs tree-1 and tree-2).
- Margins are met in full-6: setup +24.5 ps at SS in sign-off (+16.7 ps on
  the flow's extraction) against the +15.1 ps kept from eco-2, hold
  +11.6 ps at FF against +8.0 ps. The flow's setup rests on the
  threshold-swap stage (+9.3 to +16.7 ps with four swaps).
- Releases: release 1.3 (tag `v1.3`) is full-6, the layout in this
  repository. Release 1.2 (tag `v1.2`) is full-5, release 1.1 (tag `v1.1`)
  full-4 and release 1.0 (tag `v1.0`) rel-3, all of the RTL before the
  repeated write.
- Cell count: 107,365 logic cells at synthesis against the specification's
  about 52,000. `size` passes against the limit's 104,000, read as the
  planned size (MVBF Slice Specification, section 12).
- Gate level: the stalled core reset that ends the `core_reset` run
  (624ea91) has run on the RTL only. Full-6's `gatesim` (24 of 24) ran the
  bench before it; the layout and netlist are unchanged.
- `rtl` passes, but 6 of its 42,252 compare points rest on 20,000 random
  cycles, not on a proof (full-6).
- `drc` runs the deck on 143 of the die's 714 windows, as sign-off draws
  them; the `antenna` check does not apply, since the kit has no antenna
  rules.
- SRAM power and drop rest on the SRAM's stated power (typical view only);
  activity comes from a run without cell delays, so glitch power is left
  out.
- In full-6's sign-off the draw over all logic caught 29 of 30 mutants,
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
  in the repeated write; the `malformed` run now catches it. The draw on
  68c2f4c first left one in the port reset's clear of `xreq_we`; the
  `reset_sweep` run now catches it.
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
  103, a slot's clock gate enable held on (rtl/factorization_engine.v:128),
  which earlier draws numbered 102 and the check still names so.
- The `lock` check reads N/A in a clone whose parent folder holds no lock.
