.. ------------------------------------------------------------------
.. interface.rst  Ports, streams and registers of the MVBF slice
.. ------------------------------------------------------------------

=====================================
MVBF Slice Interface Specification
=====================================

1 Ports
=======

Every data port is synchronous to the clock of its interface. The table lists
the ports of ``mvbf_slice``.

=====================  ===  =====  =========  ===================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  ===================================
``core_clk``           in   1                 core clock, 875 MHz
``core_rst_n``         in   1      async      core reset, active low
``s_axis_tdata``       in   64     core_clk   sample stream data
``s_axis_tvalid``      in   1      core_clk   sample stream valid
``s_axis_tready``      out  1      core_clk   sample stream ready
``s_axis_tlast``       in   1      core_clk   last beat of a tile
``s_axis_tuser``       in   1      core_clk   segment header beat
``m_axis_tdata``       out  32     core_clk   pixel {Q, I}
``m_axis_tvalid``      out  1      core_clk   pixel stream valid
``m_axis_tready``      in   1      core_clk   pixel stream ready
``m_axis_tlast``       out  1      core_clk   last pixel of a column
``m_axis_tuser``       out  1      core_clk   first pixel of a frame
``cfg_clk``            in   1                 register-port clock, 100 MHz,
                                              asynchronous to ``core_clk``
``cfg_rst_n``          in   1      async      register-port reset, active low
``cfg_req``            in   1      cfg_clk    access request
``cfg_we``             in   1      cfg_clk    write when high
``cfg_addr``           in   8      cfg_clk    word address
``cfg_wdata``          in   32     cfg_clk    write data
``cfg_ack``            out  1      cfg_clk    access done, one cycle
``cfg_rdata``          out  32     cfg_clk    read data, valid with cfg_ack
``scan_en``            in   1      core_clk   scan shift enable
``test_mode``          in   1      static     test clocking select
``scan_in``            in   8      core_clk   scan chain inputs
``scan_out``           out  8      core_clk   scan chain outputs
=====================  ===  =====  =========  ===================================

In functional operation ``scan_en`` and ``test_mode`` are low.

2 Sample Stream
===============

2.1 Beats
---------

The sample stream is AXI4-Stream. A beat is transferred in a cycle where
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` comes
from a register and does not depend on the inputs of the same cycle.

A data beat carries two samples of one angle. Bits [31:0] hold sample 2j and
bits [63:32] sample 2j + 1 of the segment's data beat j, each as {Q[15:0],
I[15:0]}.

2.2 Tiles and segments
----------------------

A tile is 16 segments, one for each angle in the order 0 to 15. A segment is
one header beat (``s_axis_tuser`` high) followed by 128 data beats
(``s_axis_tuser`` low), so a tile is 2,064 beats. ``s_axis_tlast`` is high on
the last data beat of segment 15 and low on every other beat.

The header beat has the following fields. The flags of the angle 0 header
apply to the tile, and the flags of the other headers are ignored.

=========  ===============  ====================================================
Bits       Field            Meaning
=========  ===============  ====================================================
[3:0]      ANGLE            angle index of the segment
[4]        COLUMN_FIRST     the tile is the first of a column
[5]        FRAME_FIRST      the tile is the first of a frame (and of a column)
[6]        COLUMN_LAST      the tile is the last of a column
[15:7]                      ignored
[31:16]    BASE             sample index of the segment's first sample
[63:32]                     ignored
=========  ===============  ====================================================

2.3 Tile start and slots
------------------------

Only an angle 0 header begins a tile. A tile takes one of two slots before its
header is accepted: while no slot is free, ``s_axis_tready`` is low at a tile
start. Beats that arrive while the packer waits for a tile start and are not
an angle 0 header are accepted and discarded. They produce no pixels, mark
no tile bad and change neither ``BAD_TILES`` nor ``STATUS.BAD_TILE``.

2.4 Malformed tiles
-------------------

A tile is marked bad, once, on the first of these errors:

=============================================  =================================
Error                                          Then
=============================================  =================================
header for another angle than expected         discard to the next angle 0 header
data beat where a header is expected           discard to the next angle 0 header
header where a data beat is expected           discard to the next angle 0 header
``s_axis_tlast`` high before the tile's end    discard to the next angle 0 header
``s_axis_tlast`` low on the tile's last beat   tile ends there
=============================================  =================================

During a discard the packer waits for a tile start, so ``s_axis_tready`` is
low while no slot is free (section 2.3).

An angle 0 header always begins the next tile, also within a tile or during
discard. When it arrives within a tile, that tile is marked bad and the header
is held until a slot is free, with ``s_axis_tready`` low. ``s_axis_tlast``
only checks the tile, so an error never changes the number of tiles. A bad
tile keeps its slot and gives P pixels of value zero, in order, and is counted
in ``BAD_TILES``. ``STATUS.BAD_TILE`` is set.

A bad tile otherwise runs like a good one. Its flags take effect as for a
good tile: a column start moves the column position, a frame start loads a
pending commit, and its pixels carry ``m_axis_tuser`` and ``m_axis_tlast``
as section 3 gives them. Its P pixels advance the delays, so the next good tile of the column has the
right delays. Its pixels count no window misses. An ``s_axis_tlast`` on any
beat but the tile's last, header beats included, is early, so an angle 0
header with ``s_axis_tlast`` high begins a tile that is bad at once.
FRAME_FIRST also starts a column, whether COLUMN_FIRST is set or not.

2.5 Pixel timing
----------------

Pixel j of a tile (j = 0..P-1) is the pixel j + k P of the column, where k
counts the column's tiles from the COLUMN_FIRST tile. The delay arithmetic is
in the specification, section 4.

3 Pixel Stream
==============

The pixel stream is AXI4-Stream with one pixel a beat, {Q[15:0], I[15:0]} on
``m_axis_tdata``. ``m_axis_tuser`` is high on the first pixel of a tile with
FRAME_FIRST, and ``m_axis_tlast`` on the last pixel of a tile with
COLUMN_LAST. Once ``m_axis_tvalid`` is high it stays high until the beat is
taken, and ``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tuser`` do not
change in the meantime. A core reset is the one exception, because it drops
``m_axis_tvalid`` and loses the beat (section 5). Every accepted tile gives exactly P
pixels, and every pixel leaves without further input on the sample stream.
While neither stream stalls, pixels leave at an average of one every pixel
interval of the specification (10 L core cycles, section 2), and a single
interval differs from it by at most 3 cycles, provided that P meets the
stream bound in the MVBF Slice Integration Notes, section 4.2.

4 Register Port
===============

4.1 Handshake
-------------

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until ``cfg_ack`` is high. ``cfg_ack`` is high for exactly
one ``cfg_clk`` cycle an access, and ``cfg_rdata`` is valid in that cycle (zero
for a write). An access completes in the cycle where ``cfg_req`` and
``cfg_ack`` are both high. A ``cfg_req`` still high after that starts a new
access once the previous one has cleared the synchronizers, a few cycles
later, with the fields of the cycle in which it starts. The access crosses to
the core domain and back through two-flop synchronizers, so it takes a few
``cfg_clk`` cycles, and longer while a core reset holds it (section 5). Without
a core reset the core performs an access exactly once, in a single
``core_clk`` cycle within two ``cfg_clk`` cycles after an idle port sees
``cfg_req`` rise, so a write that clears a counter or a status bit acts in
that cycle alone. ``cfg_ack`` rises only in answer to a request. A host that drops ``cfg_req`` together with a
register-port reset may still see a ``cfg_ack`` before the reset takes
effect.

4.2 Registers
-------------

Registers are 32 bits at word addresses. Unlisted addresses read as zero and
ignore writes, and unlisted bits read as zero. The configuration registers are
staged: a write changes the staged copy, which is also what a read returns.
The active copy, which the datapath uses, loads from the staged copy at the
first frame start after a commit (section 4.3).

=======  =================  ======  ============  ===============================
Address  Name               Access  Reset         Function
=======  =================  ======  ============  ===============================
0x00     ID                 RO      0x4D5601LL    [31:8] 0x4D5601, [7:0] LL =
                                                  SUBARRAY_LEN
0x01     CONTROL            WO      0             [0] COMMIT, write 1
0x02     STATUS             RO/W1C  0             [0] COMMIT_PENDING (RO),
                                                  [1] BAD_TILE (W1C)
0x03     TILE_PIXELS        RW      0x40          [7:0] P, 0 means 256
0x04     LOAD_FRAC          RW      0x0100        [15:0] loading, 2^-16 of trace
0x05     Z0                 RW      0             [31:0] first pixel depth,
                                                  2^-16 samples
0x06     DZ                 RW      0x00010000    [31:0] pixel depth step,
                                                  2^-16 samples
0x07     X0                 RW      0             [31:0] first column position,
                                                  signed, 2^-16 samples
0x08     DX                 RW      0             [31:0] column step, signed,
                                                  2^-16 samples
0x09     WINDOW_MISSES      RO/WC   0             [15:0] pairs outside the window
                                                  (specification, section 4.3)
0x0A     BAD_TILES          RO/WC   0             [15:0] tiles marked bad
0x10+a   COS[a]             RW      0x4000        [15:0] cos of angle a, signed,
                                                  2^-14
0x20+a   SIN[a]             RW      0             [15:0] sin of angle a, signed,
                                                  2^-14
=======  =================  ======  ============  ===============================

WC means that a write of any value clears the counter. The counters wrap. A
tile is counted in ``BAD_TILES``, and ``STATUS.BAD_TILE`` is set, when its
error is found, before any of its pixels leaves. A window miss is counted
before its pixel leaves. A read issued after the last pixel of a tile has
been taken therefore includes that tile.
TILE_PIXELS, LOAD_FRAC, Z0, DZ, X0, DX, COS and SIN are staged. CONTROL reads
as zero.

4.3 Commit and frame start
--------------------------

A write of 1 to CONTROL.COMMIT sets STATUS.COMMIT_PENDING. The frame start is
the cycle in which the delay generator begins the first pixel of a tile with
FRAME_FIRST. At a frame start with a commit pending, every active register
loads from its staged copy and COMMIT_PENDING clears. The frame then runs on
those values to its end, including the pixels of its last tile still in the
pipeline: ``LOAD_FRAC`` travels with each pixel. A commit acknowledged before
the frame start applies to that frame. The frame start comes before the
frame's first pixel leaves, so a commit written after that pixel has been
taken applies to the next frame. A commit whose access is still in
flight at the frame start applies to that frame or to the next one, and the
order is free. A staged write without a commit never reaches the datapath.

5 Resets
========

Each reset is asynchronous at its port and is synchronized in its own domain,
so it takes effect two cycles of that domain's clock after the port falls and
ends two cycles after it rises. The clock must run while its reset is held,
because every flop resets synchronously. A low pulse resets the domain when
it spans one rising edge of the domain's clock with the synchronizer's setup
and hold met, and a pulse of two clock periods always does. At power-up,
``core_rst_n`` rises four ``cfg_clk`` cycles or more after ``cfg_rst_n``
falls, so that the register port's reset has cleared its held write before
the core reset ends. After the first reset of each domain,
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
``cfg_ack`` are never unknown, and ``m_axis_tdata`` is known whenever
``m_axis_tvalid`` is high.

====================  =========================================================
Event                 Outcome
====================  =========================================================
core reset alone      Every core register returns to its reset value, the
                      staged and active configuration too. Tiles and pixels in
                      flight are lost. ``s_axis_tready`` and
                      ``m_axis_tvalid`` are low while it lasts. The packer
                      then waits for an angle 0 header. Except in the window
                      below, a register access in flight waits and completes
                      after the reset ends, on the reset values.
register-port reset   The register-port logic returns to idle, and
alone                 ``cfg_ack`` is low while it lasts. The core keeps its
                      registers and traffic. An access in flight is either
                      done completely or not at all.
first access after    The host may hold ``cfg_req`` from the first cycle after
a reset               either reset ends. The access completes once both
                      domains are out of reset.
====================  =========================================================

When a core reset hits an access that the core has already acknowledged, the
register port withdraws the request without ``cfg_ack`` and starts the access
again once the reset has ended. The port learns of the reset through a
two-flop synchronizer, so an access whose ``cfg_ack`` rises from two
``core_clk`` cycles before the core reset takes effect up to two ``cfg_clk``
cycles and one ``core_clk`` cycle after it can still complete on the first
acknowledge. Its ``cfg_ack`` can then rise while the reset holds, and a read
can return the value from before the reset. A write of such an access is
applied after the reset. A write that a core reset hits can be applied more
than once after the reset, which matters only for the counters it clears.
Every access still gets exactly one ``cfg_ack``. A register-port reset that
takes effect two ``cfg_clk`` cycles or more before a core reset ends cancels
the repeat of a write that the core reset holds, because the register port
clears its held write in its reset. With the power-up order above, the same
clear keeps a write from being made out of the values that flops hold at
power-up. The port clears its held write up to four ``cfg_clk`` cycles after
``cfg_rst_n`` falls, and a core reset that ends sooner can write those
values to a register.

6 Collisions
============

The table gives the outcome wherever two requests meet on one resource.

=============================================  ================================
Requests                                       Outcome
=============================================  ================================
bank read and bank write in one cycle          read first, write waits in buffer
register write during a frame                  staged copy only, active at the
                                               next frame start after a commit
commit written around a frame start            this frame or the next, free
register read of a counter as it counts        either value, never a mix
write to a counter as it counts                cleared, the count is lost
back-pressure on the pixel stream              every unit stalls in turn, and
                                               then ``s_axis_tready`` falls
back-pressure on the sample stream             pixels stop when the slots run
                                               dry, and no pixel is lost
malformed segment                              section 2.4
access during either reset                     section 5
=============================================  ================================
