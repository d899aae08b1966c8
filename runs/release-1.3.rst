.. ------------------------------------------------------------------
.. release-1.3.rst  Release 1.3: run full-6
.. ------------------------------------------------------------------

===========
Release 1.3
===========

Release 1.3 is tagged ``v1.3``. Its layout, views and sign-off come from
run full-6 (the record of run full-6): a fresh clone with the locked limits
beside it and an empty build folder, in which ``make signoff
SIGNOFF_ARGS=--record`` ran from synthesis to the verdict, with one stop
after the views so that the Liberty models it built could be committed
(b4acc4c). The design files, views and ``runs/signoff.csv`` of the tag are
those of commit c56fe8d, on which the release run below was made; the
commits after it change records and documents only.

1 Against Release 1.2
=====================

In the RTL, a register write whose ``cfg_ack`` rises after ``core_rst_n``
falls is applied after the core reset ends, also when the port completed
it on its first acknowledge inside the synchronizer's window (MVBF Slice
Interface Specification, section 5). A register-port reset that takes
effect two ``cfg_clk`` cycles or more before the core reset ends cancels
that repeat. The flow is release 1.2's. The LEF abstract and the bump feed
points are unchanged; the twelve Liberty models and both constraint files
are renewed.

=========================  =========================  =========================
Figure                     1.2 (full-5)               1.3 (full-6)
=========================  =========================  =========================
Setup WNS, func SS         +23.4 ps                   +24.5 ps
Hold WNS SS / TT / FF      +31.7 / +18.8 / +12.2 ps   +27.0 / +18.3 / +11.6 ps
Hold cells                 2,304                      2,564
Logic cells in the layout  120,246                    120,156
Worst slew, load           308.5 ps, 21.15 fF         307.3 ps, 18.96 fF
Power at TT                83.05 mW                   82.74 mW
Static drop VDD / VSS      1.48% / 1.23%              1.48% / 1.24%
core_clk spread SS         46.8 ps                    48.1 ps
Wire                       769,495 um                 770,826 um
Cell area                  16,938.3 um2               16,943.4 um2
Own checks                 6 of 6 (release run)       6 of 6 (release run)
=========================  =========================  =========================

2 Sign-off
==========

The record run ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

On the same build, at commit c56fe8d, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_DIR=build/signoff/release`` ran the own
checks beside ``signoff run signoff/mvbf_slice.toml --release -j 8 --out
build/signoff/release``. Every stage was up to date by its key, and it
ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 30
    passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared 22 figures with ``runs/signoff.csv`` of the
checkout (22 of 22), and ``rebuilt`` passed on all 16 committed views. It
ran from 18:56 to 19:34 UTC on 2026-12-25, most of it the ``routing``
check (2,273 s), beside a CI run of commit 4b4e42b (``.ci/run`` on a clean
clone with an empty HOME), which passed 6 of 6.

3 Open
======

The open items of release 1.3 are the README's list at its landing: the
register port's window against a core reset, in which ``cfg_ack`` can
report an access that the core performed before the reset took effect
(MVBF Slice Interface Specification, section 5), the two weaknesses of the
repeated write that no bench run reaches, the nets whose slew the ECO func
pass still repairs on the routed wires, the cell count against about
52,000, ``drc`` on 143 of 714 windows, six ``rtl`` compare points by random
simulation, glitch power, and the mutant survivors shown equivalent.
