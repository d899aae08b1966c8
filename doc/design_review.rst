.. ------------------------------------------------------------------
.. design_review.rst  Review findings and the checks that cover them
.. ------------------------------------------------------------------

=====================
MVBF Slice Review
=====================

1 Plan Review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with
a failing case. The table gives each finding, its severity, the fix that went
into the specification and the test or run that covers it.

===  ==========================================  ========  ==================================  ==================================
#    Failing case                                Severity  Fix                                 Covered by
===  ==========================================  ========  ==================================  ==================================
1    At L = 5 the engine's dependency chain is   serious   Scaler returns within four cycles.  ``scripts/engine_schedule.py`` at
     55 to 57 turns against a window of 50, so             The normalization tail runs in the  L = 3, 4 and 5, and its self-test
     a pixel would leave every 55 to 57 cycles.            slot's next window (specification   on a broken table. Bench run
     L = 4 fits only with a four-cycle scaler.             section 6.2).                       ``workload`` (cycles per pixel).
2    Subarray sums and flags had no store        serious   Each engine slot carries its        Bench runs ``workload`` and
     during the engine's latency, so only two              pixel's subarray sums and flags.    ``backpressure``.
     pixels fit in flight (76 cycles a pixel).
3    The output gain is M, so an echo equal on   minor     The subarray sums are divided by M  Bench run ``loading`` (full-scale
     all angles overflows at 22 dB below full              in the covariance unit (section     equal echo), ``model/accuracy.py``.
     scale.                                                4.4).
4    The squaring of the weight sum's            minor     Counted: 26 MACs at L = 4.          ``scripts/engine_schedule.py``.
     reciprocal square root was not counted.
5    A synchronous reset never reaches flops     serious   The clock gate wrapper opens its    Bench run ``core_reset`` (every
     behind a closed clock gate.                           gate while the domain's             register read in the first
                                                           synchronized reset is asserted.     accesses after the reset).
                                                                                               ``make four-state`` after reset.
6    Sample indices outside the tile alias into  serious   Tiles are self-contained. A pair    Bench run ``delay_range``.
     the other slot or wait for a tile that                outside the window reads as zero,
     never comes.                                          never waits, and is counted.
7    Shadows loaded at every frame start run a   serious   Shadows load at the first frame     Bench run ``config_change``.
     frame on a half-written angle update.                 start after a commit.
8    Equal chains force a scan link between the  serious   The register-port flops head chain  Scan shift simulation of all eight
     clock domains, untimed in func and without            7, followed by a lockup latch. The  chains. Sign-off crossings and
     a lockup latch in shift.                              link is bounded like a crossing.    timing in both modes.
9    The sample stream limits the pixel rate     minor     The bound is stated, with the       Bench runs ``workload`` and
     when P C is under 2,064 cycles.                       hand-over included (section 5.4).   ``bound``.
10   A missing or duplicated segment hangs both  minor     Segments are checked, a bad tile    Bench run ``malformed``.
     streams or corrupts data.                             gives P zero pixels.
11   Static drop reaches 4.9% when the bump      serious   The bump grid's phase is chosen     IR estimate at placement, sign-off
     grid leaves the east bank row 45 um from a            with the floorplan.                 ``ir`` at every full run.
     bump.
12   A true quarter notch leaves an 84 um south  minor     The box is 1.6:1 and the notch is   ``scripts/check_floorplan.tcl``
     arm, too short for upright macros.                    half its width and half its height  (south arm height, notch size).
                                                           (167.0 x 104.2 um), so the south
                                                           arm is 104.5 um tall and clears
                                                           the 92 um that an upright macro
                                                           needs (section 9.1).
13   The 52,000 count was not tied to a stage.   minor     Counted at the synthesized          Synthesis count in the run table.
                                                           netlist, routed count beside it.
===  ==========================================  ========  ==================================  ==================================

2 Second Review
===============

A second review of the plan worked the cases below through it. The table
gives each case that held for the plan and how the design answers it.

===  ==========================================  ========  ==================================  ==================================
#    Failing case                                Severity  Fix                                 Covered by
===  ==========================================  ========  ==================================  ==================================
S1   With a software-pipelined schedule the      serious   A slot with a pending tail and no   Bench run ``drain``.
     last four pixels of a frame wait in the               waiting pixel runs a window with
     engine for more input, so the host waits              no pixel until the tail has left
     forever.                                              (section 6.3).
S2   One shadow load at frame start applies the  serious   The shadows load when the delay     Bench run ``config_change``
     new frame's settings to the last pixels of            generator begins the frame's first  (frames back to back).
     the old frame.                                        pixel, and the loading fraction
                                                           travels with each pixel.
S3   Bad tiles accepted without a slot owe zero  serious   Every tile takes a slot before its  Bench run ``malformed_storm``.
     pixels that no finite record can hold.                first beat is accepted.
S4   A missing or early tlast changes the        serious   Only an angle 0 header begins a     Bench run ``malformed``.
     number of tiles.                                      tile, and tlast only checks.
S5   Write stalls push a tile past 2,064         serious   A four-word write buffer before     Bench run ``bound``.
     cycles, so P = 52 misses the pixel rate.              the banks, and the hand-over in
                                                           the published bound.
===  ==========================================  ========  ==================================  ==================================
