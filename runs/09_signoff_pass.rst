..
   -----------------------------------------------------------------------------
   09_signoff_pass.rst    Sign-off pass and AXI balance on extracted wires
   -----------------------------------------------------------------------------

=============================================
Run 09: Whole Sign-Off Pass and AXI Balance
=============================================

1. Run
======

The layout of the 22:57 placement was taken again from the clock tree to
the ECO after the constraints began to time scan ports 6 and 7 against the
report and AXI clocks. The ECO ran on the router's own extraction, with
its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
corner as sign-off extracts them. A whole sign-off run was made on a copy of that
layout and its synthesized netlist with ``--record`` (4 cores, 17 minutes),
which wrote runs/signoff.csv.

2. Sign-Off Result
==================

Every check passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS koloa_thp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below gives the main figures of the run.

=================================  ==============
Figure                             Value
=================================  ==============
Setup slack, func, slow            0.691 ns
Hold slack, func, fast             0.106 ns
Hold slack, shift, fast            0.075 ns
Clock skew                         0.120 ns
Port skew                          0.045 ns
Standard cell area                 838,010 um2
Utilization                        58.4%
Wire length                        2.29 m
Power                              55.7 mW
Static IR drop                     0.80 mV (0.07%)
DRC and router violations          0
=================================  ==============

3. AXI Balance on Extracted Wires
=================================

The router's own extraction reads the long core tree about 0.06 ns earlier
than the open extractor that sign-off uses, because the core tree's delay
is largely wire while the AXI root delay is cell delay. Balanced on the
router's parasitics, the AXI registers came out 0.05 to 0.09 ns ahead of the
core registers they meet. The ECO now reads the open extractor's
parasitics, chooses the number of AXI root delay buffers, and then sizes
each chain buffer and each level of the AXI tree for the least pair skew
at both corners. The table below gives the skew, AXI arrival less core
arrival, over every AXI and core register that meet.

=====================  ====================  ====================
Corner                 Router extraction     Open extraction
=====================  ====================  ====================
Slow                   -0.093 to -0.015 ns   -0.018 to 0.059 ns
Fast                   -0.077 to -0.027 ns   -0.052 to -0.004 ns
=====================  ====================  ====================

The two corners cannot both be centred by cells alone, because the core
tree speeds up less than the AXI chain from slow to fast. The remaining
skew is within the specification's balance rule of 2% of the core period.

4. Hand-off Run
===============

The layout of section 3 was then signed off as handed over, with
``make signoff-run`` on the block's configuration and the hand-off folder.
It passed every check, including the record against the figures of the
first pass, which moved by less than 0.01%:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup and hold slack are unchanged (0.691 and 0.075 ns), and the cell area
is 837,970 um2. The synthesis of the frozen RTL gives the same netlist,
byte for byte, so the layout stands for the freeze.

5. Not Checked
==============

Metal fill and the density rules were not run, because no target asks for
them and the sign-off configuration does not enable density. DRC ran without
the kit's extra rules, which are left out as at a release of a block over
10,000 cells. The kit's stricter antenna deck was not run, because it takes
about half an hour and is not part of sign-off.
