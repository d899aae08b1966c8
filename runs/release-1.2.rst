.. ------------------------------------------------------------------
.. release-1.2.rst  Release 1.2: run full-5
.. ------------------------------------------------------------------

==================
Release 1.2
==================

Release 1.2 is tagged ``v1.2``. Its layout, views and sign-off come from
run full-5 (the record of run full-5): a fresh clone with the locked limits
beside it and an empty build folder, in which ``make signoff
SIGNOFF_ARGS=--record`` ran from synthesis to the verdict, with one stop
after the views so that the Liberty models it built could be committed
(a262c1a). The design files, views and ``runs/signoff.csv`` of the tag are
those of commit 8904c41, on which the release run below was made; the
commits after it change records and documents only.

1 Against Release 1.1
=====================

The RTL carries the register-port mend (MVBF Slice Interface
Specification, section 5): a register access that a core reset hits after
the core has acknowledged it is withdrawn and started again after the
reset. The flow is release 1.1's. The LEF abstract and the bump feed
points are unchanged; the twelve Liberty models and both constraint files
are renewed. The timing model check's flat reference now carries every
port net's extracted wire (8904c41); with it the check passes on the
views of release 1.2, where it had failed in the record run.

=========================  =========================  =========================
Figure                     1.1 (full-4)               1.2 (full-5)
=========================  =========================  =========================
Setup WNS, func SS         +19.9 ps                   +23.4 ps
Hold WNS SS / TT / FF      +34.1 / +20.2 / +11.2 ps   +31.7 / +18.8 / +12.2 ps
Hold cells                 2,280                      2,304
Logic cells in the layout  119,990                    120,246
Worst slew, load           306.8 ps, 19.15 fF         308.5 ps, 21.15 fF
Power at TT                83.58 mW                   83.05 mW
Static drop VDD / VSS      1.48% / 1.25%              1.48% / 1.23%
core_clk spread SS         70.9 ps                    46.8 ps
Wire                       765,285 um                 769,495 um
Cell area                  16,945.9 um2               16,938.3 um2
Own checks                 6 of 6                     6 of 6 (release run)
=========================  =========================  =========================

2 Sign-off
==========

The record run ended in::

    signoff: own checks 5 passed, 1 failed; SIGNOFF PASS mvbf_slice: 29
    passed; not applicable: frozen, antenna, levels, faults, record

The own check that failed was the timing model check, whose flat reference
had lost the wire of the core_clk port net (the record of run full-5,
section 6). On the same build, at commit 8904c41, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_DIR=build/signoff/release`` ran the own
checks beside ``signoff run signoff/mvbf_slice.toml --release -j 8 --out
build/signoff/release``. Every stage was up to date by its key, and it
ended in::

    signoff: own checks 6 passed, 0 failed; SIGNOFF PASS mvbf_slice: 30
    passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check compared 22 figures with ``runs/signoff.csv`` of the
checkout (22 of 22), and ``rebuilt`` passed on all 16 committed views. It
ran from 12:19 to 13:07 UTC on 2026-12-25, most of it the ``routing``
check (2,756 s), beside a CI run of commit 8904c41 (``.ci/run`` on a
clean clone with an empty HOME), which passed 6 of 6.

3 Open
======

The open items of release 1.2 are the README's list at its landing: the
register port's window against a core reset (MVBF Slice Interface
Specification, section 5), the nets whose slew the ECO func pass still
repairs on the routed wires, the cell count against about 52,000, ``drc``
on 143 of 714 windows, five ``rtl`` compare points by random simulation,
glitch power, and the mutant survivors shown equivalent.
