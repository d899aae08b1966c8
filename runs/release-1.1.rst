.. ------------------------------------------------------------------
.. release-1.1.rst  Release 1.1: run full-4
.. ------------------------------------------------------------------

==================
Release 1.1
==================

Release 1.1 is tagged ``v1.1``. Its layout, views and sign-off come from
run full-4 (the record of run full-4): a fresh clone with the locked limits
beside it and an empty build folder, in which ``make signoff
SIGNOFF_ARGS=--record`` ran from synthesis to the verdict, stopped once
after the views so that the Liberty models it built could be committed
(7f56fd5). The design files, views and ``runs/signoff.csv`` of the tag are
those of commit 8cfc80d, on which the release run below was made; the
commits after it change records and documents only.

1 Against Release 1.0
=====================

The RTL is the same (frozen at 4f4ae08). The flow repairs hold with the
kit's delay cells, lets the ECO passes' incremental global route keep
overflow that their whole-block detailed route then clears, and ends with
a threshold-swap stage on the final route. The LEF abstract, the
constraints and the bump feed points are unchanged; the twelve Liberty
models are renewed.

=========================  =======================  =======================
Figure                     1.0 (rel-3)              1.1 (full-4)
=========================  =======================  =======================
Setup WNS, func SS         +9.5 ps                  +19.9 ps
Hold WNS SS / TT / FF      +34.0 / +20.0 / +8.6 ps  +34.1 / +20.2 / +11.2 ps
Hold cells                 3,502                    2,280
Logic cells in the layout  121,218                  119,990
Worst slew, load           317.4 ps, 19.08 fF       306.8 ps, 19.15 fF
Power at TT                83.66 mW                 83.58 mW
Static drop VDD / VSS      1.48% / 1.25%            1.48% / 1.25%
core_clk spread SS         70.4 ps                  70.9 ps
Wire, vias                 765,696 um, 1,430,474    765,285 um, 1,423,842
Cell area                  16,969.1 um2             16,945.9 um2
=========================  =======================  =======================

2 Sign-off
==========

The record run ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/mvbf_slice.toml --release -j 8 --out
build/signoff/release`` on the same build, at commit 8cfc80d, ended in::

    SIGNOFF PASS mvbf_slice: 30 passed; not applicable: frozen, antenna,
    levels, faults

Its ``record`` check compared 22 figures with ``runs/signoff.csv`` of the
checkout (22 of 22). It ran from 21:00 to 21:47 UTC on 2026-12-24, beside
a CI run of commit 45cb169, which passed.

3 Open
======

The open items of release 1.1 are the README's list at its landing: the
clock spread (70.9 ps at SS against about 50), the engine-slot nets whose
slew the ECO func pass still repairs on the routed wires, the cell count
against about 52,000, ``drc`` on 143 of 714 windows, four ``rtl`` compare
points by random simulation, glitch power, and the two control mutants
shown equivalent.
