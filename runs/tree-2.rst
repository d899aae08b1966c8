.. ------------------------------------------------------------------
.. tree-2.rst  Tree stage trial with the SRAM taps fixed
.. ------------------------------------------------------------------

==================
Run tree-2
==================

Run tree-2 repeats the tree stage trial of run tree-1 on the flow of
commit af2e6ee, with the defect that tree-1 left in its second SRAM tap
corrected. It took the placed database of run full-3 (``3_place.odb`` and
every stage before it, equal by their keys) through the clock tree, scan
order and both tree repair sessions at four threads, beside full-3's
detailed route at twelve. The changed tree stage is
``runs/tree-2.cts.patch`` (``git diff af2e6ee -- flow/scripts/cts.tcl``).
The trial is not in the flow.

1 Change Against tree-1
=======================

Tree-1's trial tapped ``g_bank[0]``'s and ``g_bank[1]``'s SRAM drivers a
second time on the nets of other SRAM drivers. The candidate list now
leaves out every net driven by an SRAM driver (``sramclkbuf_*``) or by a
trim buffer. The trim buffers sit inside the hierarchy of their loads
(``g_bank[0].u_bank/u_gate_read/skewbuf_*``), so the names are matched
anywhere in the path. A first version matched them only at the start of
the name, and its second tap hung ``g_bank[0]``'s SRAM on a trim
buffer's net (log kept as ``cts.v3.log`` in the build folder).

2 Results
=========

The spread of the 13,582 core_clk flops of each build's ``4_1_tree.odb``
on the placement estimate with clock wires on M5 (``make clock-split
CLOCK_SPLIT_DB=4_1_tree.odb``, one corner a session) follows, in ps.

======  ================  ================  ===========================
Corner  full-3 (flow)     tree-2 (trial)    SRAM clock pins, trial
======  ================  ================  ===========================
SS      80.0              34.1              -77.4 to +75.4 from the mean
TT      52.7              29.6              -56.1 to +58.8
FF      38.6              29.0              -45.8 to +49.1
======  ================  ================  ===========================

In full-3 the eight SRAM clock pins lie 5.8 to 71.6 ps ahead of the flop
mean at SS. The trial meets the spread aim of about 50 ps at every corner
on this estimate, and clock-gate subtree means now spread over 20.0 ps at
SS against 63.2 ps. The tree stage log reads::

    cts: trim pass 3, 151 buffers, flops 543.9 to 578.0 ps, mean 564.1 ps
    cts: g_bank\[0\].u_bank/u_sram/u_macro tapped again on clknet_leaf_55_core_clk_regs
    cts: g_bank\[0\].u_bank/u_sram/u_macro/clk tapped 73 um away, 639.5 ps at SS for 514.1

The tree repair logs give the cost (slack before and after, ps).

====================  ========  ================  ===============  =============  ======
Stage                 Build     Setup             Hold             Hold cells     Time
====================  ========  ================  ===============  =============  ======
tree repair shift     full-3    +499.1 / +504.5   -42.5 / +7.4     1,304          196 s
tree repair shift     tree-2    +481.9 / +485.1   -26.1 / +7.4     1,419          269 s
tree repair func      full-3    -32.3 / +0.5      +7.4             1              300 s
tree repair func      tree-2    -28.7 / +1.0      +7.4             0              403 s
====================  ========  ================  ===============  =============  ======

full-3 ran at eight threads and tree-2 at four. None of the hold cells of
either build drives a chain that ends on an SRAM pin.

3 Findings
==========

The spread that the flow's tree leaves comes from the trim, not from the
tree builder. With the SRAM drivers tapped before the trim and the tree
legalized before each trim pass, three trim passes bring every subtree
within 34 ps at SS.

Two faults stop the trial from serving:

* The second tap of a late SRAM predicts the arrival at the SRAM from the
  driver's arrival plus a fixed stage and stub delay (30 ps plus 0.6 ps a
  micron). On the leaf net that it chose for ``g_bank[0]`` the SRAM came
  out 125 ps later than predicted and 75 ps after the flop mean, where the
  specification wants it ahead. The tap needs a timed trial of each
  candidate, not the linear estimate.
* The tighter tree does not cut hold cells. The tree repair in shift needs
  115 more (1,419 against 1,304), as tree-1's trial needed 136 more buffers
  of the older kind, although its worst hold before repair is better. The
  trim adds up to five buffers in front of single flops, which lengthens
  the clock path that a scan link's two flops do not share. The SDC's
  derates (0.95 early, 1.05 late) count about a tenth of that part against
  hold, which is the likely cause. Which endpoints took the extra cells
  was not checked.

The global route, detailed route and ECO passes were not run for the
trial, so its spread on routed wires and its final hold cell count are not
known.
