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

The design is not signed off. The RTL is frozen at commit 4f4ae08 with
`SUBARRAY_LEN` = 4 and 107,581 logic cells (doc/plan.rst section 14). Run
full-1 took it from synthesis to GDS with no routing violation and through
the whole `signoff run` in both modes (`make signoff`). Setup is met after
routing except one scan path, and every routed check passes except the two
listed in `signoff/pending`: slew on the nets of shared tie cells, and a
setup miss on the scan input of chain 7 with hold misses of up to 25 ps in
shift. The verdict line of that run is SIGNOFF FAIL, but only because it
read the pending list of the placed flow, whose rows named every routed
check: each passing check then fails under its stale row. Against the list
as it now stands, the same results leave only `slack` and `electrical`
open. No full sign-off has run yet with that list and with the func-mode
hold exception of the lockup latch (commit 779d7eb), which `--early`
checks on the stitched database.

Figures below come from run full-1 (RTL of 4f4ae08, flow of commit 04ca262,
sign-off constraints of commit 04ca262; `runs/signoff.csv` is written by its
`--record`) unless the table names another run.
The own checks ran on the same build: clock report, layout measurements,
drop map, scan flush of the eight chains and the four-state simulation all
passed.

## Targets

The table gives each target of the specification against the measured
figure, with the run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS with OCV | 875 MHz (1142.857 ps) | setup WNS +15.1 ps on functional paths at SS after routing; scan_in[7] into the register port misses its bound by 108.6 ps (open) | full-1, 04ca262 |
| Hold at SS, TT and FF | met | miss: func 5 scan inputs by up to 5.3 ps at FF; shift 36 to 46 endpoints by up to 25.3 ps (open) | full-1, 04ca262 |
| Uncertainty setup / hold | 34 / 8 ps | in the SDC, `sdc` 21 of 21 passed | full-1, 04ca262 |
| Register-port clock | 100 MHz, asynchronous | bounded crossings, `constrained` 19 of 19 and `crossings` passed | full-1, 04ca262 |
| Port budgets | 400 ps, 570 ps, 4.5 ns | from the mean clock arrival, `clocks` passed | full-1, 04ca262 |
| Clock tree | built, port registers near the mean | core_clk flops 471 to 585 ps at SS (mean 520), SRAMs 49 ps ahead of the mean | full-1, 04ca262 |
| Modes, scan | func and shift, 8 chains | 8 chains of 1,707 to 1,708 flops, lockup latch in chain 7; scan flush passes every chain | full-1, 04ca262 |
| Outline | L, 1.6:1, notch at the northeast | 334.0 x 208.7 um, notch 167.0 x 104.2 um (25%) | full-1, 04ca262 |
| Starting utilization | 52% | 51.9% over the L (55.2% after the tree and hold repair) | full-1, 04ca262 |
| Pin edges and layers | by interface, M4 and M5 | all 201 signal pins on their edges and layers | full-1, 04ca262 |
| SLVT share | at most 35% | 24.4% of 134,023 cells | full-1, 04ca262 |
| Strap track share M6 / M7 | at most 15% / 25% | 13.1% / 22.1% over the L | full-1, 04ca262 |
| Static IR drop | at most 3% a rail | VDD 1.48%, VSS 1.24% in sign-off at 81.5 mW, fed at the bump plan's points; own estimate 1.76% / 1.65% | full-1, 04ca262 |
| Routing, DRC, LVS | clean | 0 router violations; `routing`, `drc` and `lvs` passed | full-1, 04ca262 |
| Cell count | about 52,000 | 107,581 logic cells (miss against 52,000; `size` passes against the limit's 104,000) | synth-6, 4f4ae08 |
| Pixel interval | 10 L cycles (40 at L = 4) | 39.998 cycles, `SUBARRAY_LEN` = 4 | so-final2, 4f4ae08 |
| Coverage, mutants | 90% lines and branches; 85% / 70% | 99.5% / 91.4%; 29 of 30, 18 of 20 | so-final2, 4f4ae08 |
| Equivalence, gate level | proved, passes | `equiv` and `rtl` passed; `gatesim` 23 runs passed | full-1, 04ca262 |
| Accuracy | stated | 56.0 dB SNR against float on speckle at L = 4 | model/accuracy.py, 4e306a8 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL from stale pending rows; `slack` and `electrical` open, every other check passed | full-1, 04ca262 |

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
