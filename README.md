# mvbf_slice

`mvbf_slice` is one of the eight angle-domain minimum-variance compounding
beamformer slices of an ultrafast ultrasound imaging processor. It takes
receive-focused IQ samples of 16 tilted plane-wave transmits on a 64-bit
AXI4-Stream, stores them in eight 256x128 SRAM banks, interpolates each
angle at the pixel's transmit delay, forms the spatially smoothed
angle-domain covariance, solves for minimum-variance weights by Cholesky
factorization and sends one compounded IQ pixel every 10 L core cycles on a
32-bit AXI4-Stream. It is built for ASAP7 with M8 and M9 removed, at
875 MHz.

![routed layout](doc/layout_routed.png)

## Status

The design is signed off: `make signoff` ends in

    SIGNOFF PASS mvbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the five own checks pass (run eco-2, flow, constraints and records of
commit 054e2ef; `runs/signoff.csv` is written by its `--record`;
`signoff/pending` is empty). The RTL is frozen at commit 4f4ae08 with
`SUBARRAY_LEN` = 4 and 107,581 logic cells (doc/plan.rst section 14). Run
full-1 took it from synthesis to the routed database (flow of commit
04ca262); run eco-1 added the scripted ECO passes on that database
(`make eco`: shift, then func); run eco-2 repeated the func pass with the
repair of nets that the extracted wires put over an electrical limit, then
fill, GDS and the whole `signoff run` in both modes. Setup and hold are met
in both modes at SS, TT and FF (worst +15.1 ps setup, +8.0 ps hold).
The stages up to the shift ECO pass were not run again for eco-2: their
content keys matched those of runs full-1 and eco-1 (same thread count), so
no single uninterrupted run from synthesis through the ECO stages has been
made.

The flow at HEAD differs from that of eco-2: the clock tree, the scan order
after the tree, the repair of each sign-off mode in a session of its own,
ties and port trees at placement, the ECO passes and the hand-off views.
Its clean run, full-2 (runs/full-2.rst), has reached the ECO func pass and
has no verdict yet, so `make signoff` at HEAD is not yet shown to end in
SIGNOFF PASS. So far full-2 has 4,703 hold buffers through the ECO shift
pass against 17,938 in eco-2, 2,511 scan links between clock leaves against
8,931, a core_clk spread of 26.1 ps at SS on placement estimates after the
tree against 114 ps, and no tie work in the ECO.

Open and known weak, each with its figure:

- Cell count: 107,581 logic cells at synthesis against the specification's
  about 52,000. `size` passes against the limit's 104,000, read as the
  planned size (doc/plan.rst section 12).
- Margins are thin: setup +15.1 ps at SS, hold +8.0 ps, worst slew 309.4 ps
  against 320 ps.
- `rtl` passes, but 4 of its 42,237 compare points rest on 20,000 random
  cycles, not on a proof.
- `drc` runs the deck on 143 of the die's 714 windows, as sign-off draws
  them; the `antenna` check does not apply, since the kit has no antenna
  rules.
- SRAM power and drop rest on the SRAM's stated power (typical view only);
  activity comes from a run without cell delays, so glitch power is left
  out.
- Three mutant survivors in the draw, below the bars (doc/plan.rst
  section 13.2).
- In eco-2, the flow's own view before the ECO misses hold in shift at the
  register port (a generated test clock whose latency mixes the corners)
  and shares tie cells among up to 128 loads, and the core_clk tree spreads
  114 ps at SS, which costs about 17,500 hold buffers. The flow at HEAD
  fixes these at their causes; full-2 still has 4,464 hold buffers after
  the tree (aim: under 3,000).
- In full-2, detailed routing put five nets up to 375.6 ps of slew against
  320 ps where global route met the limit; the ECO func pass repairs them,
  and the cause is not yet found.
- Hand-off views: `make views` builds them and `make timing-model` checks
  the Liberty models against the flat layout; both ran only on full-2's
  routed database before the ECO (392 port checks a mode and corner within
  3 ps + 2%, the self-test failing on each planted fault). The views are
  not yet committed, and the release has not been made.

The ECO stages run outside CI, which stops after scan stitching
(`make ci`, below); the routed figures come from the runs named here.

Figures below come from run eco-2 unless the table names another run. The
own checks ran on the same build: clock report, layout measurements, drop
map, scan flush of the eight chains and the four-state simulation.

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | met: setup WNS +15.1 ps at SS in func (`g_bank[7]` accumulator), +538 ps in shift | eco-2, 054e2ef |
| Hold at SS, TT and FF | met | met: worst +8.0 / +9.2 / +8.1 ps at SS / TT / FF, both modes | eco-2, 054e2ef |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | eco-2, 054e2ef |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | eco-2, 054e2ef |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | eco-2, 054e2ef |
| Clock tree | built, port registers near the mean | core_clk flops 471 to 585 ps at SS (mean 521), SRAMs 28 to 78 ps ahead of the mean | eco-2, 054e2ef |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,707 to 1,708 flops, lockup latch in chain 7; scan flush passes every chain | eco-2, 054e2ef |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%) | full-1, 04ca262 |
| Starting utilization | 52% | 51.9% over the L (55.3% after the tree, hold repair and ECO) | eco-2, 054e2ef |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 24.3% of 134,780 logic cells | eco-2, 054e2ef |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | eco-2, 054e2ef |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.24% in sign-off at 81.5 mW, fed at the bump plan's points; own estimate 1.76% / 1.65% | eco-2, 054e2ef |
| Routing, DRC, LVS | clean | 0 router violations after each ECO pass; `routing` (0 opens, 0 shorts, 0 violations), `drc` (143 of 714 windows) and `lvs` passed | eco-2, 054e2ef |
| Cell count | about 52,000 | 107,581 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | synth-6, 4f4ae08 |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles, `SUBARRAY_LEN` = 4 | so-final2, 4f4ae08 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.4%; 29 of 30, 18 of 20 | so-final2, 4f4ae08 |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed (`rtl`: 4 of 42,237 points by random simulation); `gatesim` 22 of 22 passed | eco-2, 054e2ef |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Slew, capacitance, fanout | within Liberty and SDC limits | met: worst slew 309.4 ps (limit 320), worst load 20.97 of 23.04 fF; neither Liberty nor the SDC limits fanout | eco-2, 054e2ef |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, pending list empty | eco-2, 054e2ef |

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration run: model and schedule self-tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and the flow through global placement and scan stitching with the floorplan check, `signoff run --early` on the placed database, the scan flush self test and the layout checks on the stitched database |
| `make synth` | ORFS synthesis on the seven-layer platform variant into `build/mvbf_slice/synth.v` |
| `make count` / `make count-lengths` | cell counts as sign-off counts them, at the committed and trial subarray lengths |
| `make place` | floorplan, power grid, taps, scan flop swap, global placement, scan stitching, detailed placement and repair |
| `make cts`, `make global-route`, `make route`, `make eco`, `make gds` | clock tree and repair, global route, detailed route, the ECO passes on the routed database (shift, then func: tie cells, hold, slew, with incremental routing), fill and GDS |
| `make signoff` | everything from synthesis to GDS, the own checks and `signoff run` in both modes |
| `make clock-report` | insertion and spread of core_clk at the flops and the SRAM clock pins, one corner a session |
| `make layout-metrics`, `make layout-checks` | utilization over the L, SLVT share and strap shares on the final database, and the same with a planted fault each |
| `make ir-estimate`, `make ir-final` | static drop with the bump-map sources at placement and on the final database, with a map (`doc/ir_map_vdd.png` is the final one) |
| `make scan-flush` | a pattern through all eight chains of the final netlist, with length and inversion checked |
| `make layout-images` | the README pictures |
| `make views` | hand-off views of the final database: LEF abstract, Liberty models with early copies (func and shift at SS, TT, FF), self-contained SDCs, netlists, SPEF, chain list and bump feed points |
| `make timing-model`, `make timing-model-selftest` | the Liberty models against the flat netlist and SPEF at SS and FF, and the same with a removed arc and a changed delay planted |
| `make worst-paths`, `make cell-kinds` | the worst paths of each mode and corner, and the instances of a layout by kind |
| `make four-state` | four-state simulation (Icarus) in which no control output may be unknown after reset |

`build/` is a link to a folder under `/var/cache` on the development
machines and a plain folder elsewhere. Every stage is keyed to the content of
its inputs, so a restored `build/` reruns only what changed.

## Tools

The project needs the machine's `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy and pytest. `.ci/run` checks for the tools and installs
the Python packages.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, arithmetic, schedule, memories, clocking, floorplan, accuracy and cell count |
| `doc/interface.rst` | ports, streams, registers, resets and collisions |
| `doc/integration.rst` | stream bounds, programming, resets and the power feed for chip integration |
| `doc/design_review.rst` | review findings and the checks that cover them |
| `runs/` | the run table and the records of runs that decided something |
