.. ------------------------------------------------------------------
.. integration.rst  Integration notes of the MVBF slice
.. ------------------------------------------------------------------

============================
MVBF Slice Integration Notes
============================

``mvbf_slice`` is delivered as a hard macro for the ASAP7 kit reduced to
seven metal layers (M1 to M7). It takes receive-focused IQ samples of 16
plane-wave angles on a 64-bit AXI4-Stream that enters from its notch, and
returns one compounded IQ pixel every 10 L core cycles on a 32-bit
AXI4-Stream at 875 MHz. Its ports, streams and registers are specified in the
MVBF Slice Interface Specification, and its function and physical plan in the
MVBF Slice Specification.

1 Block
=======

1.1 Outline
-----------

The block is an L with a notch at the northeast corner of its bounding box,
where the receive beamformer's summation tree is placed (MVBF Slice
Specification, section 9.1). Coordinates in these notes are in um from the
block origin, the southwest corner of the bounding box, with the block
unrotated. The table gives the outline as the LEF abstract draws it.

==============  ====================  ====================  ====================
Region          Lower left (um)       Upper right (um)      Size (um)
==============  ====================  ====================  ====================
Bounding box    (0.000, 0.000)        (334.044, 208.710)    334.044 x 208.710
South arm       (0.000, 0.000)        (334.044, 104.490)    334.044 x 104.490
West arm        (0.000, 104.490)      (167.022, 208.710)    167.022 x 104.220
Notch           (167.022, 104.490)    (334.044, 208.710)    167.022 x 104.220
==============  ====================  ====================  ====================

The L covers 52,311 um2 of the 69,718 um2 box, and the notch is 25.0% of the
box. The abstract allows mirroring about either axis (SYMMETRY X Y). A
mirrored block needs the bump plan of section 5.2 mirrored with it.

1.2 Pins
--------

Every signal pin sits on an edge of the L, grouped by interface. The table
gives each group's edge, layer and the span of its pin centres along that
edge. Positions and pitches are taken from the LEF abstract
(``views/mvbf_slice.lef``), which is the exact source for each pin. Within
the register-port, scan and pixel-stream groups the bits are not in index
order, so each pin's position must be read from the abstract. The sample
stream runs in index order from ``s_axis_tdata[0]`` at the south end.

==========================================  ====  =====  =====  =======================  ==============
Ports                                       Pins  Edge   Layer  Centres along edge (um)  Pitch (um)
==========================================  ====  =====  =====  =======================  ==============
``cfg_*`` (register port)                   77    west   M4     y = 101.292 to 109.548   0.096
``scan_en``, ``test_mode``, ``scan_out``    10    west   M4     y = 101.196 to 109.452   0.096
``scan_in``                                 8     west   M4     y = 119.532 to 120.300   0.096
``s_axis_*`` (sample stream)                68    notch  M4     y = 106.332 to 206.892   1.488 to 1.536
``m_axis_*`` (pixel stream)                 36    south  M5     x = 165.324 to 168.684   0.096
``core_clk``                                1     south  M5     x = 100.044
``core_rst_n``                              1     south  M5     x = 168.780
==========================================  ====  =====  =====  =======================  ==============

The west edge is x = 0 and the south edge y = 0. The scan and test pins
are interleaved with the register-port pins. The notch pins sit on the
block's east-facing edge at x = 167.022, the west side of the notch, and are
reached through the notch. M4 pins are 0.084 um deep and 0.024 um wide, M5
pins 0.024 um wide and 0.084 um deep. A few neighbours on the west edge are
0.192 um apart. ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser`` and
``s_axis_tvalid`` follow ``s_axis_tdata[63]`` at the north end of the notch
edge.

1.3 Routing over the block
--------------------------

The parent routes only outside the L. The table lists the layers open to it
in each region.

==================  ==========================================================
Region              Layers the parent may use
==================  ==========================================================
Over the L          none, because M1 to M7 and V1 to V6 belong to the block
Notch               every layer, M1 to M7, since the block has no shape there
==================  ==========================================================

2 Clocks, Modes and Port Budgets
================================

2.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other in ``func``. The table
gives their periods as signed off in each mode.

=============  ==============================  ==============================
Clock          func                            shift
=============  ==============================  ==============================
``core_clk``   1142.857 ps (875 MHz)           10 ns
``cfg_clk``    10 ns (100 MHz)                 not used (the register port
                                               runs on ``core_clk``)
=============  ==============================  ==============================

Setup uncertainty is 34 ps and hold uncertainty 8 ps on both clocks. Cells
and nets carry a 5% derate early and late, and the SRAM carries 10% because
it has a typical view only. Setup is closed at SS (0.63 V, 100 C) and hold
at FF and SS.

The mode is set by two static inputs, as the table shows.

======  =============  ===========  ======================  ===================
Mode    ``test_mode``  ``scan_en``  Register-port clock     Use
======  =============  ===========  ======================  ===================
func    0              0            ``cfg_clk``             normal operation
shift   1              1            ``core_clk``            scan shift
======  =============  ===========  ======================  ===================

No other combination is signed off. In particular scan capture
(``test_mode`` high, ``scan_en`` low) is not timed.

2.2 Port budgets
----------------

A budget is the parent's share of the cycle at a port. An input must be
stable at the pin no later than the budget after the clock edge reaches the
block's reference register, and an output leaves the parent the budget from
the pin to its capturing register. The reference register is the one
nearest the clock's mean arrival, and each hand-off SDC names it. Minimum
delays are zero on both sides, so an input may change as soon as the edge
reaches the reference register, and an output changes no earlier than that.
The table gives the maximum delays as signed off.

===================  ======================================  ==================  ==========  ==========
Interface            Ports                                   Clock (func/shift)  func        shift
===================  ======================================  ==================  ==========  ==========
Sample stream        ``s_axis_*``                            core / core         400 ps      4,000 ps
Pixel stream         ``m_axis_*``                            core / core         570 ps      4,000 ps
Register port        ``cfg_req``, ``cfg_we``, ``cfg_addr``,  cfg / core          4,500 ps    4,000 ps
                     ``cfg_wdata``, ``cfg_ack``,
                     ``cfg_rdata``
Scan                 ``scan_in[6:0]``, ``scan_out[7:0]``     core / core         457.1 ps    4,000 ps
Head of chain 7      ``scan_in[7]``                          cfg / core          4,000 ps    4,000 ps
===================  ======================================  ==================  ==========  ==========

The scan budgets and every budget in ``shift`` are 40% of the period of the
port's clock. ``scan_in[7]`` feeds only a register-port flop, so in
``func`` it counts from ``cfg_clk``. ``scan_en`` and ``test_mode`` are held
constant in each mode and are not timed. The constraints drive every input
with a ``BUFx2_ASAP7_75t_R`` and load every port with 5 fF.

The resets are asynchronous and need no recovery or removal timing at the
parent. Inside the block the wire from each reset pin to the first stage of
its synchronizer is bounded to 1142.857 ps in both modes.

3 Start-up and Resets
=====================

The block is brought up in the following order:

#. Start both clocks with ``test_mode`` and ``scan_en`` low.
#. Assert ``core_rst_n`` and ``cfg_rst_n`` in either order, and hold each
   low while its clock runs for the time given in the MVBF Slice Interface
   Specification, section 5.
#. Release the resets in the power-up order of the MVBF Slice Interface
   Specification, section 5, which bounds the rise of ``core_rst_n`` from
   the fall of ``cfg_rst_n``. Each reset ends two cycles of its own clock
   after its pin rises.
#. Program the configuration and write ``CONTROL.COMMIT`` (section 4.1). The
   host may raise ``cfg_req`` from the first ``cfg_clk`` cycle after either
   reset ends, and the access completes once both domains are out of reset.
#. Start the sample stream with an angle 0 header that carries FRAME_FIRST.
   ``s_axis_tready`` is low until the core reset has ended.

The two resets may also be asserted alone. A core reset loses the tiles and
pixels in flight and returns every register to its reset value. A register
access that the core has already acknowledged when the reset hits it is
withdrawn and started again, so its ``cfg_ack`` comes about nine
``cfg_clk`` cycles after the reset takes effect, or three after it ends if
the reset is longer (about six for a write). In a short window after the
reset takes effect the access can instead complete on its first
``cfg_ack``, and a write that completes so is applied again after the reset
(MVBF Slice Interface Specification, section 5). The upstream must then
resend from a tile start (an angle 0 header), since the slice
discards everything before one. A register-port reset leaves the core and
its traffic untouched.

4 Operation
===========

4.1 Programming
---------------

Configuration is staged. The host writes the geometry, the loading fraction,
the tile size and the 32 angle constants, then writes ``CONTROL.COMMIT``, and
the values take effect at the next frame start, which is when the slice
begins the first pixel of a tile with FRAME_FIRST. A commit acknowledged
before that point applies to that frame. ``STATUS.COMMIT_PENDING`` shows a
commit that has not yet been taken. Register accesses take a few
register-port cycles each, because they cross into the core clock domain and
back through two-flop synchronizers.

4.2 Stream bounds
-----------------

The slice gives one pixel every 10 L core cycles only while the sample stream
keeps up with it. A tile of 16 segments is 2,064 beats, and a slot changes
hands in H = 6 cycles (measured by the workload and bound runs), so the tile
size must meet

.. code-block:: text

   P x 10 L >= 2,064 + 6

which is P >= 52 at L = 4. With a smaller P the slice still works, at the
stream's rate. Every pixel of a tile must need only the 256 samples of each
angle from the segment's base index. The samples that P pixels span on one
angle, about P times the delay step, must therefore stay within 254. A pixel
outside the window reads zero for that angle and is counted in
``WINDOW_MISSES``.

5 Power Feed
============

5.1 Supply pins
---------------

The block's supply pins are its M7 straps, 53 for VDD and 53 for VSS, each
0.544 um wide. The straps of each rail repeat every 6.272 um, and each VSS
strap lies 3.136 um west of a VDD strap (the first VSS strap is centred at
x = 2.064 and the first VDD strap at x = 5.200). Straps over the west arm run
from y = 1.071 to 207.639, and straps east of x = 167.022 end at y = 104.418.
The grid below them is described in the MVBF Slice Specification, section
9.3.

5.2 Bump plan
-------------

The chip's bumps must land on the straps on a grid of their own for each
rail, phased so that no bank row and no edge of the L lies more than 25 um
from a bump of each rail. The table gives the plan that sign-off judged.

===========================  ==================  ==================
Item                         VDD                 VSS
===========================  ==================  ==================
Grid pitch                   50 um               50 um
Pad                          16 um               16 um
Phase (x, y)                 (9.5, 0.0) um       (17.0, 4.0) um
Bumps over the L             29                  29
Feed points                  132                 161
===========================  ==================  ==================

``views/mvbf_slice_bumps.csv`` lists every feed point with the columns
``rail``, ``bump``, ``bump_x_um``, ``bump_y_um``, ``feed_x_um`` and
``feed_y_um``. A feed point is a place where a pad meets a strap of its rail,
taken at the middle and both ends of the pad. The static drop is judged with
the current entering at these points only, so a chip whose bumps sit
elsewhere must judge the block's drop again with its own sites. Pads at the
edges of the L overhang the outline, and only the part of a pad over a strap
feeds the block. The block's drop adds to the drop of the levels above.

The drop is judged against the specification's limit of 3% a rail, by
sign-off and by the estimate of ``make ir-final``, which is vectorless and
takes each SRAM at 3 mW. Both figures are given in section 6.

6 Figures of the Signed-off Layout
==================================

The figures below describe the layout in this repository, run full-6
(views committed at b4acc4c), which was signed off and from which the
hand-off views are written. They are renewed with each signed-off run.
Run full-6 is release 1.3. Releases 1.0 (run rel-3), 1.1 (run full-4) and
1.2 (run full-5) have the
same outline, pins and constraints, and the RTL before the repeated write
of section 3.

===================================  ==========================================  ======
Figure                               Value                                       Run
===================================  ==========================================  ======
Power on the workload run, TT        82.7 mW, of which 43.9 mW SRAM              full-6
Static drop, sign-off                VDD 1.48% (10.4 mV), VSS 1.24% (8.7 mV)     full-6
Static drop, estimate                VDD 1.93%, VSS 1.84%                        full-6
Strap track share M6 / M7            13.1% / 22.1% over the L                    full-6
SLVT share                           26.8% of 120,156 logic cells                full-6
Utilization                          53.9% over the L                            full-6
Worst setup / hold slack             +24.5 ps (SS, func) / +11.6 ps (FF)         full-6
Worst slew                           307.3 ps against 320 ps                     full-6
core_clk insertion at SS / TT / FF   592.7 / 436.3 / 348.8 ps at the flop mean   full-6
Scan chains                          8 chains of 1,708 to 1,709 flops            full-6
===================================  ==========================================  ======

The map below gives the VDD drop of the estimate over the block, from
``make ir-final`` on the final database of run full-6. The worst point,
13.53 mV at (32.7, 80.7) um, lies at the west end of the lower arm, below
bank 1.

.. image:: ir_map_vdd.png
   :alt: static VDD drop over the block, run full-6
   :width: 100%

7 Hand-off Views
================

7.1 Views
---------

``make views`` writes every view from the final database into
``build/mvbf_slice/views/``, and ``make views-update`` copies the abstract,
the timing models, the constraints and the bump feed points into ``views/``.
Sign-off compares each committed view with the one just built. The
Liberty models and the constraints in ``views/`` were written by run
full-6; the abstract and the bump feed points are the files that runs rel-2
and rel-3 (release 1.0) wrote, and full-6 built them unchanged.
The layout, netlists, parasitics and chain list are taken from the build
folder. The table gives each view and how it is read.

==================  ======================================  ==========================================
View                File                                    Reading
==================  ======================================  ==========================================
Layout              ``mvbf_slice.gds``                      Routed, filler cells in every row, no
                                                            metal fill. Seven metal layers (M1 to M7,
                                                            V1 to V6) with the kit's cells merged.
Abstract            ``mvbf_slice.lef``                      Section 7.2.
Timing models       ``mvbf_slice_<mode>_<corner>.lib``      Section 7.3.
Constraints         ``mvbf_slice_<mode>.sdc``               One for each mode, self-contained,
                                                            written at SS with propagated clocks and
                                                            the budgets resolved to numbers. The
                                                            reference pins are internal flops, so the
                                                            SDC applies with the block's netlist and
                                                            SPEF for flat timing.
Netlists            ``mvbf_slice.v``, ``mvbf_slice_pg.v``   Without and with supply pins (the latter
                                                            for LVS and power).
Parasitics          ``mvbf_slice.spef``                     One extraction serves SS, TT and FF,
                                                            because the platform's extraction rules
                                                            hold one RC corner.
Scan chains         ``mvbf_slice_scan.txt``                 A line per chain (index, ``scan_in``,
                                                            ``scan_out``, flops), then its flops and
                                                            the lockup latch from ``scan_in`` to
                                                            ``scan_out``. Each flop inverts, so a
                                                            chain of odd length inverts.
Bump feed points    ``mvbf_slice_bumps.csv``                Section 5.2.
==================  ======================================  ==========================================

7.2 LEF abstract
----------------

The abstract declares ``CLASS BLOCK`` and ``SIZE 334.044 BY 208.710``, and
draws the L on the OVERLAP layer as two rectangles, (0, 0) to
(334.044, 104.490) and (0, 104.490) to (167.022, 208.710). Obstructions cover
M1 to M7 and V1 to V6 over the L only, with openings at the pins and the
supply straps, and none lies over the notch. ``core_clk`` and ``cfg_clk`` are ``USE CLOCK``. VDD and
VSS are ``USE POWER`` and ``USE GROUND`` on their M7 straps.

The kit's technology LEF has its OVERLAP layer commented out. The parent's
technology LEF must declare one, as below, or the reader drops the L shape
(OpenROAD warning ODB-0176) and the block becomes its bounding box.

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

OpenROAD's placers treat the macro as its bounding box, so the parent must
keep its own rows in the notch.

7.3 Timing models
-----------------

There is a model for ``func`` and for ``shift`` at each of SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each holding the cell
``mvbf_slice``. The inputs are undriven, the ports unloaded, and the
arcs carry no derate and no clock uncertainty, so the parent applies its
own. The clock insertion delay is held in the clock tree path arcs of each
clock the mode uses. The SRAM has its typical view at every corner.

Because both modes hold the same cell, a session reads one mode. Setup is
timed on the SS model and hold on the FF and SS models. The late side
(``-max``) reads ``mvbf_slice_<mode>_<corner>.lib`` and the early side
(``-min``) the early copy ``mvbf_slice_<mode>_<corner>_min.lib``, for
example:

.. code-block:: tcl

   read_liberty -max views/mvbf_slice_func_ss.lib
   read_liberty -min views/mvbf_slice_func_ss_min.lib

Where no early copy is present, the early side reads the same file as the
late side, and hold at the block's outputs is optimistic (section 9).

8 Seven-layer Platform
======================

The block was built and signed off on a copy of the kit without M8 and M9,
made by ``flow/platform/reduce_stack.py``. A parent on the same stack uses
the same copy. The script reads the kit's platform folder
(``$FLOW_HOME/platforms/asap7``) and writes ``build/platform/asap7_m7``. It
removes the items below and stops with an error if any of them is missing
or if a removed layer is still named afterwards:

* M8, M9, V7, V8, V9 and the pad layer, with their vias and via rules, from
  the technology LEF
* their tracks and via resistances from the routing set-up
* Metal 8 to 10 from the extraction rules, which then count seven layers
* their layer map entries, connections and symbols from the KLayout
  technology
* their entries in the OpenLane settings

The copy is made by ``make platform``, which runs again only when the script
or the kit's files change. ``tests/cases/test_reduce_stack.py`` reduces the
kit into a scratch folder, checks that none of these files names a removed
layer and that every kept layer equals the kit's, and shows that the same
checks fail on the unreduced kit, on a changed kept layer and on a second
reduction. It runs in ``make ci``.

9 Known Limitations
===================

The table lists what integration must know of the signed-off block.

======================  ===================================================================
Item                    Status
======================  ===================================================================
Cell count              107,365 logic cells at synthesis (run full-6) against the
                        specification's planned size of about 52,000. The limit of 104,000
                        is met, and the outline is sized for the real count.
DRC                     Sign-off runs the deck on a sample of 143 of the die's 714 windows
                        (runs rel-3 and full-4 to full-6). The kit has no antenna rules, so
                        antennas are not checked.
RTL equivalence         6 of 42,252 compare points rest on 20,000 cycles of random
                        simulation, not on a proof (run full-6).
Power                   The activity comes from a simulation without cell delays, so
                        glitch power is left out of the power and the drop.
SRAM                    The SRAM has a typical view only. Its timing carries a 10% derate
                        at every corner in place of slow and fast views, and its power is
                        its stated figure. Its cell in the layout is empty, because the
                        kit has no layout for it.
Hold at the outputs     Each model holds a single clock-to-output table, the latest. Read
                        without an early copy, it makes hold at the block's outputs
                        optimistic.
Setup and hold checks   The models' setup and hold constraints are scalars taken at one
                        input slew, so a slower driver at a pin is not seen.
Scan capture            Not a signed-off mode (section 2.1).
Timing model check      On the views of run full-6 every port of both modes agrees with the
                        flat netlist and its SPEF at SS and FF (worst 0.48 of the
                        tolerance of 3 ps + 2% of the path delay, at SS). The tolerance
                        admits optimistic errors of up to 3.5 ps of hold
                        (``cfg_addr[4]``, SS) and 2.0 ps of setup (``s_axis_tdata[2]``,
                        SS).
Register port at a      An access whose ``cfg_ack`` falls due within two ``cfg_clk``
core reset              cycles and one ``core_clk`` cycle after a core reset takes effect
                        can complete while the reset holds, and a read can then return
                        the value from before the reset. A write that completes so is
                        applied after the reset, unless a register-port reset takes
                        effect while the core reset holds (MVBF Slice Interface
                        Specification, section 5).
Margins                 Setup, hold and slew margins are thin (section 6).
======================  ===================================================================
