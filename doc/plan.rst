.. ------------------------------------------------------------------
.. plan.rst  Specification of the MVBF slice
.. ------------------------------------------------------------------

==========================================
MVBF Slice Specification
==========================================

1 Design
========

``mvbf_slice`` is one of eight identical beamformer slices of an ultrafast
ultrasound imaging processor, each owning one eighth of the image columns.
Upstream receive beamformers deliver receive-focused IQ samples for 16 tilted
plane-wave transmits (angles). For every pixel the slice reads each angle's two
samples around the pixel's transmit delay, interpolates them, forms the
spatially smoothed angle-domain covariance matrix, solves for the
minimum-variance weights with the all-ones steering vector and applies the
weights to the summed subarrays. One compounded IQ pixel leaves every pixel
interval of 10 L core cycles.

The delay model follows the plane-wave transmit delay of "Ultrasound
Beamforming on a FPGA" (section 2.1.1), and the number formats follow its
fixed-point trade-offs (sections 5.4 and 8.1). Per-pixel trigonometry is not
built: each angle's sine and cosine are register constants for a frame.

The ports, stream formats and registers are specified in the MVBF Slice
Interface Specification. This document gives the function, the arithmetic,
the schedule, the memories, clocking and the physical plan.

2 Parameters
============

The main sizes follow from the clock and the subarray length ``SUBARRAY_LEN``
(L), which is set once in ``rtl/mvbf_params.vh``. The RTL, the testbench and
the reference model all read that file, and the testbench never overrides it.

=========================  ====================  ==============================
Name                       Value at L = 4        Rule
=========================  ====================  ==============================
Core clock                 875 MHz, 1142.857 ps  14 x the 62.5 MS/s acquisition
Register-port clock        100 MHz               asynchronous to the core
Angles N                   16                    fixed
Subarray length L          4                     3 to 5, set from cell count
Subarrays M                13                    N - L + 1
Pixel interval C           40 cycles             10 L
Pixel rate                 21.875 Mpixel/s       875 MHz / C
Engine slots               4                     one pixel a slot in flight
Tile depth                 256 samples an angle  two slots a bank
Pixels a tile P            1 to 256              TILE_PIXELS register
=========================  ====================  ==============================

3 Data Flow
===========

Units pass pixels by valid/ready handshakes, so each stage works at up to one
pixel a pixel interval and stalls on back-pressure from the pixel stream.

==========================  ==================================================
Unit (module)               Function
==========================  ==================================================
``sample_packer``           Stream slave. Checks segment headers, angle order,
                            segment length and ``tlast``, packs two beats
                            into a 128-bit word and queues it for the bank of
                            the segment's angle in the write buffer. Owns the
                            tile slots and ``s_axis_tready``.
``bank_unit`` (8)           One SRAM behind its wrapper, read priority, the read data register at the macro,
                            selection of two adjacent samples and the linear
                            interpolator for its two angles.
``delay_generator``         Per-angle delay accumulators, column start values
                            by one shared multiplier, window check against
                            the tile's base index, bank requests, frame
                            shadow load, slot release.
``covariance_unit``         L lag multipliers, sliding-window sums of the
                            smoothed Hermitian matrix, subarray sums,
                            diagonal loading, block-exponent normalization.
``factorization_engine``    Four pixel slots in flops, one complex MAC, one
                            real-by-complex scaler and one reciprocal square
                            root unit, run by a fixed schedule table.
``weight_apply``            One complex MAC forms w^H z and rounds to 16-bit
                            I and Q.
``pixel_output``            Output FIFO and stream master.
``register_file``           Staged and active configuration, status and
                            counters in the core domain.
``config_port``             Register-port logic in the register-port domain
                            and the four-phase handshake to the core.
==========================  ==================================================

The wrappers ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
and ``clock_mux`` hold every SRAM, clock gate, synchronizer and test clock
mux.

4 Arithmetic
============

Every stage is specified in integers below. The reference model implements
exactly these steps, and the RTL must equal it bit for bit. In this section
``>>`` is an arithmetic right shift (floor), ``sat_n(x)`` clamps x to the
signed n-bit range, and a complex value is a pair of integers (re, im).

4.1 Samples
-----------

A sample is 16-bit signed I and 16-bit signed Q. Sample k of angle a within a
tile is written x_a[k].

4.2 Delay
---------

The active registers give, for each angle a, ``COS[a]`` and ``SIN[a]``
(signed, 2^-14 units) and, for the frame, ``Z0`` and ``DZ`` (unsigned, 2^-16
sample units), ``X0`` and ``DX`` (signed, 2^-16 sample units). At the first
pixel of every column the delay generator computes, for each angle:

.. code-block:: text

   onepc[a] = 16384 + COS[a]
   step[a]  = (DZ * onepc[a]) >> 14                           mod 2^32
   x        = X0               if the tile starts a frame
              x + DX           otherwise                        mod 2^32
   start[a] = ((Z0 * onepc[a]) >> 14) + ((x * SIN[a]) >> 14)    mod 2^32

``DZ`` and ``Z0`` are unsigned, ``x``, ``X0`` and ``DX`` are signed 32-bit.
The delay ``d[a]`` of the column's first pixel is ``start[a]``. Every later
pixel of the column adds ``step[a]`` (mod 2^32). The delay is an unsigned
16.16 sample index: i = d[31:16] is the first sample and f = d[15:8] the
interpolation fraction. The registers ``x``, ``d`` and ``step`` reset to 0.

This is the plane-wave delay (z (1 + cos theta) + x sin theta) / c expressed
in samples, with the receive path straight up the column.

4.3 Window and interpolation
----------------------------

Each tile carries a base sample index b[a] for every angle (the segment
header). With diff = i - b[a], taken without wrap-around, the pair is inside
the window when 0 <= diff <= 254, and then, with s0 = x_a[diff] and
s1 = x_a[diff + 1]:

.. code-block:: text

   y.re = (s0.re * (256 - f) + s1.re * f + 128) >> 8
   y.im = (s0.im * (256 - f) + s1.im * f + 128) >> 8

A pair outside the window gives y = 0 and is counted in ``WINDOW_MISSES``.
Interpolated angle a is written y[a].

4.4 Covariance, loading and normalization
-----------------------------------------

Lag products and window sums are exact:

.. code-block:: text

   p_l[k]    = y[k + l] * conj(y[k])          l = 0..L-1, k = 0..N-1-l
   R[j+l][j] = sum p_l[k], k = j..j+M-1        l = 0..L-1, j = 0..L-1-l
   z[i]      = sum y[m + i], m = 0..M-1        i = 0..L-1
   T         = sum R[j][j].re, j = 0..L-1
   load      = (T * LOAD) >> 16
   R'[j][j]  = R[j][j] + load                   (real part)
   T'        = T + L * load
   n         = bit length of T'   (0 when T' = 0)
   e         = n - 16
   A[i][j]   = R'[i][j] >> e       if e >= 0     (both parts, i >= j)
               R'[i][j] << -e      if e < 0
   z'[i]     = (z[i] * K_M + 2^15) >> 16,   K_M = round(2^20 / M)

``LOAD`` is the loading fraction of the trace in 2^-16 units and travels with
its pixel from the delay generator. After normalization the trace of A lies in
[2^15, 2^16), so A is the loaded matrix with its trace scaled into [0.5, 1) in
2^-16 units. K_M is 87381, 80660 and 74898 for L = 5, 4 and 3, so z' is the
mean of the subarray sums with four fractional bits. The 1/M gain is applied
here, so an echo equal on all angles leaves at the level it arrived.

4.5 Engine operations
---------------------

Engine values are complex with 24-bit signed parts in 2^-16 units. The three
units are defined as follows (b* is conj(b) when the operation asks for it).

.. code-block:: text

   MAC     p   = a * b*              exact
           p   = -p                  when subtracting
           res = sat_24(acc + ((p + 2^15) >> 16))      each part
   SCALE   res = sat_24((a * r.re + 2^15) >> 16)       each part
   RSQRT   see 4.6, input v = a.re, result imaginary part 0

4.6 Reciprocal square root
--------------------------

The input v is clamped to at least 1. With k the index of its leading one,
s = 22 - k, rounded up to an even number, and m = v << s, so that m lies in
[2^22, 2^24):

.. code-block:: text

   y0  = TABLE[(m >> 16) - 64]
   t   = (y0 * y0) >> 16
   q   = (m * t) >> 22
   y1  = (y0 * (3 * 2^16 - q)) >> 17
   h   = (s - 6) / 2
   r   = y1 << h        if h >= 0
         y1 >> -h       if h < 0
   res = min(r, 2^23 - 1)

``TABLE[i] = floor(2^16 / sqrt((i + 64.5) / 64) + 0.5)`` for i = 0..191. The
result is 1/sqrt(v / 2^16) in 2^-16 units to about 15 bits.

4.7 Weights
-----------

The constant c is 1024 (2^-6) and ONE is 65536. The steps and their order are
binding, because saturation makes the order of a sum visible.

.. code-block:: text

   for j = 0..L-1                                  Cholesky, G over A
       acc = A[j][j]
       for k = 0..j-1:  acc = MAC(acc, G[j][k], G[j][k], conj, subtract)
       r[j] = RSQRT(acc)
       for i = j+1..L-1
           acc = A[i][j]
           for k = 0..j-1:  acc = MAC(acc, G[i][k], G[j][k], conj, subtract)
           G[i][j] = SCALE(acc, r[j])
   for i = 0..L-1                                  forward, G u = c 1
       acc = (c, 0)
       for k = 0..i-1:  acc = MAC(acc, G[i][k], u[k], plain, subtract)
       u[i] = SCALE(acc, r[i])
   for i = L-1..0                                  back, G^H v = u
       acc = u[i]
       for k = i+1..L-1:  acc = MAC(acc, v[k], G[k][i], conj, subtract)
       v[i] = SCALE(acc, r[i])
   acc = v[L-1]                                    weight sum
   for i = L-2..0:  acc = MAC(acc, v[i], ONE, plain, add)
   rs = RSQRT(acc)
   q  = MAC(0, rs, rs, plain, add)
   for i = 0..L-1:  w[i] = SCALE(v[i], q)

A MAC whose accumulator is the constant c or zero needs no earlier result.
The scaled right-hand side c keeps v and the weight sum inside the 24-bit
range for ``LOAD`` of at least 2^-9 of the trace (128). Below that the weights
can saturate, which is defined but not accurate.

4.8 Weight apply and output
---------------------------

.. code-block:: text

   acc  = sum conj(w[i]) * z'[i],  i = 0..L-1     exact
   I    = sat_16((acc.re + 2^19) >> 20)
   Q    = sat_16((acc.im + 2^19) >> 20)

A pixel of a bad tile leaves as I = Q = 0.

4.9 Accuracy
------------

The fixed-point path is measured against the floating-point reference by
``model/accuracy.py`` (section 11).

5 Tiles, Slots and Banks
========================

5.1 Tiles
---------

A column of the image arrives as depth tiles. Tile k of a column carries, for
each angle, the 256 samples from the base index in that angle's segment
header, and every pixel of the tile must need only samples base to base + 255
of each angle. Upstream chooses the bases, and the integration notes state the
rule: the samples that P pixels span on one angle, about P x step, must stay
within 254. The segment format is in the interface specification.

5.2 Banks
---------

Bank b holds angles 2b and 2b + 1 in one ``fakeram_256x128``. A word holds
four consecutive samples of one angle, sample j of the word in bits
[32 j + 31 : 32 j] as {Q, I}. The address is {slot, angle bit, word[5:0]}, so
each angle has two slots of 64 words. For a sample offset o = diff, the pair
reads word o >> 2 and, when o[1:0] = 3, also word (o >> 2) + 1. A bank sees
two to four reads a pixel.

5.3 Arbitration
---------------

Reads win every collision with a write. Words wait in one four-word write
buffer in the sample packer, which offers its oldest word to that word's bank
in every cycle. A bank takes it in any cycle outside the four read slots of
its pixel request. Only one bank is
written at a time, so one buffer serves all eight. The stream fills the buffer
with at most one word every second cycle and a bank sees at most four reads a
pixel interval, so a burst of reads never lowers ``s_axis_tready``. A write to
a slot and a read of the same slot never meet, because a slot is read only
after its tile has been written and the buffer holds none of its words.

5.4 Slots
---------

Each tile takes a slot before its first beat is accepted, good or bad. A slot
is released when the delay generator has issued the bank reads of the tile's
last pixel (or the last zero pixel of a bad tile). Slots are used in
alternation and read in the order their tiles arrived.

The stream keeps up with the engine when a tile is consumed no faster than it
arrives: P C >= 2,064 + H, where 2,064 is 16 x 129 beats and H is the
hand-over from the tile's last beat to the slot being readable and from its
release to the next header's acceptance. H is measured by the workload run
and stated in section 12. The bound must be stated to users with H included.

6 Engine Schedule
=================

6.1 Turns and windows
---------------------

The engine holds four slots. Slot s owns every cycle t with t mod 4 = s, its
turn. In a turn the slot may issue one MAC, one scaling and one reciprocal
square root. MAC and scaler results are written back within four cycles, in
time for the slot's next turn, and a reciprocal square root within eight
cycles, two turns later. A slot works on a pixel for one window of C turns
(4 C cycles), so the four slots together give one pixel every C cycles.

6.2 The table
-------------

``scripts/engine_schedule.py`` places every operation of section 4.7 in the
window by list scheduling and checks the result against every dependency, the
resource limits and the latencies. It writes ``rtl/engine_schedule.vh``. It
runs at L = 3, 4 and 5 and fails on a broken table.

At L = 3 and 4 the whole dependency chain fits in one window. At L = 5 it
does not, and the normalization tail of a pixel (weight sum, its reciprocal
square root, the square and the scalings) runs in the first turns of the
slot's next window from a tail register set, interleaved with the next
pixel's first pivot.

6.3 Drain
---------

Every accepted pixel leaves without further input. When a slot holds a
pending tail and no pixel waits, the slot runs a window with no pixel, which
ends when the tail has finished, and its clock gate stays open until then.

6.4 Order
---------

Pixels enter the slots in rotation and leave them in the same rotation, so
pixel order is kept. A slot whose result has not been taken by weight apply
starts no new window.

7 Clocking, Resets and Modes
============================

The two clocks are ``core_clk`` and ``cfg_clk``, asynchronous to each other.
The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` high) the
register-port domain is clocked from ``core_clk`` through the test clock mux,
and both run at 10 ns.

Each domain has its own active-low reset, synchronized by two flops in that
domain. Flops use synchronous reset, because the kit has no scan flop with an
asynchronous reset. The clock gate wrapper opens its gate while the domain's
synchronized reset is asserted, so a synchronous reset reaches every gated
flop. While a domain is in reset its ports accept nothing. The register port
learns of a core reset only through a synchronizer, so in the window of the
interface specification, section 5, ``cfg_ack`` can still report an access
that the core performed before the reset took effect.

The only crossings are the register-port handshake (request, acknowledge and
retry levels through two-flop synchronizers, with the held request and the
held read data as qualified data) and the two resets.

8 Test and Clock Gating
=======================

Full scan uses eight chains of equal length within one flop, stitched by
placement after global placement, with ``scan_in[i]`` and ``scan_out[i]`` per
chain. The kit's scan flop has only an inverted output, so chains invert. The
register-port flops form one segment at the head of chain 7, followed by a
lockup latch before the core flops. No chain ends on a synchronizer's first
stage.

Clock gates take ``scan_en`` on their test enable. They gate the covariance
unit between pixels, every storage location of the engine slots, the delay
generator, each bank read pipeline, the entries of the write buffer and the
output FIFO, and the register file. A wide register with a rare write sits
behind its own gate in place of a hold multiplexer. Chip enables of the SRAMs
are forced off while ``scan_en`` is high.

9 Floorplan and Power
=====================

9.1 Outline
-----------

The outline is an L: a bounding box of 1.6:1 with a notch at the northeast
that is half the box wide and half the box tall. The receive beamformer's
summation tree sits in the notch, which carries no rows, cells, wires or
grid. The box is sized from the synthesized cell area, with scan flops in
place of plain flops, so that cells and macros fill 52% of the L. A quarter
notch is possible because the south arm still clears the 92 um that an
upright 84 um macro needs with its rails.

The table gives the outline of the frozen netlist (section 14: 107,581 logic
cells, 15,892 um2 of cells with scan flops, 11,236 um2 of macros), from the
floorplan stage of run full-1. The starting utilization of 52% fixes it, and
it is the outline that the limits can adopt.

==================  =====================
Item                Size
==================  =====================
Bounding box        334.0 x 208.7 um
Notch               167.0 x 104.2 um, 25.0%
West arm width      167.0 um
South arm height    104.5 um
L area              52,311 um2
Utilization         51.9% over the L
==================  =====================

9.2 Macros and pins
-------------------

The macros stand upright because their pins lie on one long edge on M4.
Banks 0 to 3 stand in a row along the north edge of the west arm, mirrored
(MY) so that their pins face east, and banks 4 to 7 stand at the east end of
the south arm (R0) with their pins facing west. Each has a 10 um pin channel
and a 2 um keep-out. The sample stream enters on the east-facing edge inside
the notch (M4), the pixel stream, the core clock and reset leave on the south
edge (M5), and the register port and scan on the west edge (M4).

9.3 Power grid
--------------

The grid has M1 and M2 followpins, M5 straps at a 1.8 um pitch, M6 straps
of 0.288 um taking 13.5% of the M6 tracks and M7 straps of 0.544 um taking
22.4% of the M7 tracks over the outline, against limits of 15% and 25%. The M7 straps are the
supply pins. The SRAMs get macro grids that reach their M4 supply pins. Bumps
of each rail sit on a 50 um grid on the M7 straps, phased so that no bank row
and no outline edge lies more than 25 um from a bump of each rail. Each SRAM
is taken at 3 mW. The static drop estimate at placement is in the run
records.

10 Timing Budget
================

Setup is closed at SS (0.63 V, 100 C) and hold at FF and SS, with 34 ps setup
and 8 ps hold uncertainty, 5% derates early and late on cells and nets, and
10% on the SRAM, which has only a typical view. About 950 ps of logic remain
per stage. Bank read data is registered at the macro, and the transfer from a
bank to the corner gets its own register stage.

The SRAM clock pins are clocked ahead of the flops on purpose. The macro's
inputs need 50 ps of hold at every corner, whatever their slew, while the
paths into them and the read data out of them have setup to spare. The
SRAM clock pins leave the tree before it is built and get drivers of their
own that aim 50 ps ahead of the mean flop arrival at SS, so their inputs
meet hold without padding. In run full-2 they lead the flop mean by 22 to
76 ps at SS, the macro inputs keep +25.6 ps of hold at FF and +153.9 ps of
setup at SS, and the read data reaches its register with +831.7 ps at SS.

Hold is repaired with the kit's delay cells HB1xp67 to HB4xp67. The flow
leaves weak-drive cells out of every repair, and frees these four only for
the hold repair, because HB4xp67 gives about 42 ps at FF where BUFx2, the
smallest buffer otherwise allowed, gives 14 ps for 0.7 times the area. The
stages before routing repair hold to 10 ps on their estimates, and the ECO
passes repair it to 13 ps on extracted wires, so that the final hold stays
above 8 ps after the ECO's own route. The ECO func pass repairs setup to
15 ps and then routes the whole block again, which can take back most of
that margin. A last ECO stage therefore reads the extraction of the new
route and swaps cells on the failing paths to a faster threshold flavour of
the same outline until setup reaches 16 ps. No cell moves and no wire
changes in that stage.

The test inputs and the scan outputs take 40% of the core period from the
mean ``core_clk`` arrival in both modes. The register port counts from
``cfg_clk`` in ``func`` and from ``core_clk`` in ``shift``, where its flops
run on the core clock. The head of chain 7, ``scan_in[7]``, feeds only a
register-port flop, so in ``func`` its budget counts from ``cfg_clk`` like the
register port's. Counted from ``core_clk`` as a crossing, its bound took in
the reference flop's clock arrival and left less delay than hold in
``shift`` needs on the same wire (run full-1).

The slice is one level with no hardened block inside it, so the
specification's flat timing across a hierarchy does not apply to it; its
timing model is instead checked against its own flat layout (Timing Model
Check).

11 Accuracy
===========

``model/accuracy.py`` runs a speckle phantom with point targets and a cyst,
and a case with an off-axis interferer, through the bit-exact model and the
floating-point reference. The table gives the output SNR of the fixed-point
path against the float reference with an exact delay fraction, against the
float reference with the same 8-bit fraction (the datapath alone), and the
peak error. No weight saturated in any case. The figures are from the model
at commit 4e306a8.

==========  ===  ===============  ===============  ==========
Case        L    SNR, exact (dB)  SNR, 8-bit (dB)  Peak (LSB)
==========  ===  ===============  ===============  ==========
speckle     3    56.6             62.7             9.0
speckle     4    56.0             60.8             8.7
speckle     5    55.3             59.3             8.8
interferer  3    55.3             58.1             5.0
interferer  4    55.0             57.3             3.1
interferer  5    54.3             56.4             4.0
==========  ===  ===============  ===============  ==========

The 8-bit interpolation fraction costs about 5 dB. Within the datapath the
scaled right-hand side of the solve leaves about 10 significant bits in v on
bright coherent targets, which limits the datapath near 60 dB. An all-zero
pixel saturates every engine stage and leaves as zero, as it must.

12 Cell Count and Subarray Length
=================================

12.1 Count
----------

The count is taken at the synthesized netlist by ``scripts/count_cells.py``
as sign-off counts it: scan flops as flops, buffers and ties left out. The
table gives the counts of every setting tried. The runs are described in the
run records (synth-1 to synth-5).

==========  =========  ==========================  ========  ========  ========
Run         Commit     Synthesis                   L = 3     L = 4     L = 5
==========  =========  ==========================  ========  ========  ========
synth-1     0975d20    modules kept                140,829   147,233   174,127
synth-3     bbeb761    modules kept                99,622    104,714
synth-4     7c1c01f    flat, Booth products        80,122    82,389    100,807
synth-5     fafeb9c    modules kept, first engine            107,549
synth-6     4f4ae08    modules kept, first engine            107,581
==========  =========  ==========================  ========  ========  ========

Every setting is above the specification's 52,000. The plan sizes assumed
products of about 1,000 cells, while a registered 24 x 24 product maps to
about 2,150 cells with Booth recoding in this kit, and the kit's scan flop has
an inverted output alone, which costs an inverter wherever synthesis cannot
absorb it. The engine (one complex MAC, a two-product scaler, the reciprocal
square root and four slots of about 800 flops) and the covariance unit (seven
16 x 16 products) hold most of the excess.

12.2 Choice of L
----------------

L = 3 gives the lowest count, 3 to 5% below L = 4. At L = 3 the testbench
passes every run bit-exact, but the throughput goal is missed: the ``bound``
run gives 30.002 cycles a pixel (10.0007 a subarray element, against 10.0),
because each frame start in the front end costs a few cycles that the
30-cycle interval cannot hide. L = 5 costs 20% more cells. ``SUBARRAY_LEN``
therefore stays 4, the only length that meets the throughput goal, with the
count recorded as a miss.

12.3 Timing and the engine
--------------------------

An area round on the engine (engine read ports built once, three-product
MAC, clock gate per location) took its flat count from 48,168 to 33,096
cells, and flat synthesis took the slice to 82,389. Placed timing then missed
by 137 ps at SS (run place-4) with the worst paths in the MAC products,
because every product now sits in one pipeline stage and flat synthesis lets
ABC relax every path up to the slowest one. The committed RTL keeps the first
engine with synthesis by module, which met setup at placement (run place-5).
The smaller engine returns once its product stages are split.

13 Verification
===============

13.1 Testbench
--------------

The top-level testbench (``tb/mvbf_slice_tb.sv``) is written from this
specification and the interface specification, and compares every pixel
bit-exact with the vectors that ``model/gen_vectors.py`` writes from the
reference model. It also checks the port protocol: ready and valid low during
each reset, data held while valid waits, one acknowledge an access and no
unknown control output after reset. The table lists its runs.

================  =============================================================
Run               Case
================  =============================================================
workload          phantom, 2 frames x 2 columns x 2 tiles, P = 56, back to back
backpressure      random gaps on both streams
core_reset        core reset alone in mid-tile, every register read first after,
                  then a one-edge pulse while the engine holds pixels, and one
                  after 600 cycles of ``m_axis_tready`` low, which fill the
                  pixel stream, the engine and the pixel bus
cfg_reset         register-port reset alone at 15 phases of a handshake
config_change     frame start in the middle of a 32-register update and commit
malformed         each error of interface section 2.4 between good tiles, then a
                  clear of STATUS.BAD_TILE or BAD_TILES with a one-beat bad tile
                  swept from 13 ns before to 37 ns after cfg_req, in 5 ns steps
malformed_storm   bad tiles while the pixel stream is stalled
loading           LOAD_FRAC 0, 0xFFFF, default and 1, zero input, full scale,
                  near-singular covariance
delay_range       pixels outside the window at both ends, steepest angle
drain             last frame with no further input
bound             P = 53, at the stream bound
reset_sweep       core reset of 2.6 ns and of 120 ns swept across a register
                  write and a read, in steps of up to 1 ns and 2 ns and of
                  0.25 ns over the 2 ns before the undisturbed ``cfg_ack``
================  =============================================================

13.2 Results
------------

Every run passes on the committed RTL (``signoff run --only
lock,design,bench,mutants,coverage``, run func-7 on the bench and vectors
that add the stalled reset to ``core_reset``, RTL 68c2f4c). The workload measures
39.998 cycles a pixel at L = 4, within the goal of 10 cycles a subarray
element, and H of section 5.4 is 6 cycles, so P = 52 meets the pixel rate at
L = 4. Line coverage is 99.5% and branch coverage 91.5%. The mutant bars are
met (29 of 30 over all modules, 18 of 20 in control logic). The register
port's clear of its held write in a port reset survived a first draw of
this RTL, because no run reset the port while a core reset held a write.
The ``reset_sweep`` run now does, and catches it. A
constant of a Booth digit decode in the MAC survived a first draw, because no
MAC operand reached that digit. The ``loading`` run now has a near-singular
pixel that drives the forward solve's operand into that range, and the
mutant is caught there (run mut-2). A core reset while the delay generator
holds a pixel's requests for the pixel bus (``go_wait_q``) is certain only
when the bus is blocked, so ``core_reset`` ends with a one-edge pulse after
600 core cycles of ``m_axis_tready`` low. If that flag kept its value
through the reset, a pixel would leave after the reset with no tile sent,
and the run fails on it: on a copy of the RTL without that reset, the
bench reads a pixel that no tile sent where it expects pixel 184. The remaining survivors are listed with the reason no
test reaches them:

* Chip enable of bank 3 stuck high reads the SRAM in idle cycles, whose data
  no output uses.
* A MAC valid that misses its reset writes a stale result after a core reset
  of one or two cycles. Only slot 0 can take it, because its gate alone is
  open before the first load, and that load comes a tile later.
  The load rewrites every matrix entry and the schedule writes every other
  location before it reads it, so no output changes. The one-edge pulse of
  the ``core_reset`` run puts such a write into the weight sum of slot 0,
  and the next tile still matches bit for bit.
* A slot clock enable held high clocks a slot that has no work. No load or
  unit result reaches a slot while its gate is closed, because every
  operation of a window issues by turn 37 of 40 and lands within two turns,
  and every location has its own write enable. Only power changes.

The three survivors are checked by ``make mutant-equivalence``. It runs
the clean and the mutated slice in lockstep under random core resets of one
to three cycles, and it proves on the engine that the mutated gate differs
only where its slot takes no write and that a stale MAC result lands only in
an idle slot. For the bank 3 enable it proves on the bank unit, with
``scan_en`` at 0, that the clean and mutated units write alike and drive
the pixel bus alike from the end of one pixel to the next read. Its
self-test plants four mutants next to the survivors that change outputs,
and each must be reported as not equivalent by both the simulation and the
proof.

The four-state simulation (``make four-state``, Icarus) starts every flop
unknown, holds both resets and then checks that no control output is unknown
and that the first register read returns the ID. It found the pixel
stream's flags unknown after reset at first, and they now reset low.

13.3 Layout checks
------------------

Run full-1 takes the frozen RTL to GDS and through the whole sign-off, run
eco-1 repeats the sign-off after the two ECO passes on its routed database
(``make eco``), and run eco-2 after the func pass again, which now also
repairs the nets that the extracted wires put over an electrical limit.
Run eco-2 ends in SIGNOFF PASS with an empty pending list. In each, the
final netlist passes the gate-level runs, the proof against the synthesized
netlist and against the RTL, and the crossing check. The scan flush
(``make scan-flush``) shifts a pattern through the eight chains of the final
netlist and finds each chain at its listed length, chains of an odd length
inverted. The layout measurements (``make layout-metrics``) and the drop map
(``make ir-final``) pass on the final database. The open items are listed
in the README with their figures.

14 RTL Freeze
=============

The RTL is frozen at commit 4f4ae08, with ``SUBARRAY_LEN`` = 4 and 107,581
logic cells at synthesis (run synth-6). The first full pass (run full-1) took
this RTL from synthesis to GDS and through the whole sign-off. Neither its
routed timing, the coverage figures nor the reviews called for a further RTL
change. After the freeze an RTL change needs a reason from a report, a review
or a failing test, and that reason is named in its commit. The register port
has changed twice since, for failing tests of an access against a core reset
(commits 11f24ff and 68c2f4c), and the signed-off layout is of 68c2f4c.

