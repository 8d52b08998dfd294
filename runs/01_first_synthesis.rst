..
   -----------------------------------------------------------------------------
   01_first_synthesis.rst    Cell count of the RTL at both rotation settings
   -----------------------------------------------------------------------------

====================================
Run 01: First Synthesis of the RTL
====================================

1. Run
======

The complete RTL (commit 4e572c6) was synthesized at 140 MHz with the
approved cell list, slow corner, registers kept under their source names,
once at each setting of ROT_MACS (``make synth-count THREADS=3``). Logic
cells count every standard cell but buffers and ties, as the size limit
does. Log lines of both runs are in the synthesis log excerpt under
tools/logs/.

2. Result
=========

The counts of both settings are given below.

=========  ===========  =========  ================  ===============
ROT_MACS   Logic cells  Registers  Buffers and ties  Cell area (um2)
=========  ===========  =========  ================  ===============
1          35,499       6,466      2,434             631,785
2          38,848       6,546      2,526             669,957
=========  ===========  =========  ================  ===============

Both settings met the 7.142 ns clock by the synthesis estimate of the
layout, with 0.19 ns (ROT_MACS = 1) and 0.22 ns (ROT_MACS = 2) to spare.

3. Against the Size Targets
===========================

The table below compares the chosen setting with the planned size and the
locked ceiling.

==========================================  ==========  ================
Figure                                      Cells       ROT_MACS = 2
==========================================  ==========  ================
Planned size                                31,000      1.25 x
Locked ceiling                              62,000      0.63 x
Largest synthesized count at sign-off       93,000      0.42 x
==========================================  ==========  ================

4. Decision
===========

ROT_MACS stays 2. At 1 the block needs 16 cycles a vector against the goal
of 8, and the latency from the input buffer read to the output queue grows to 22
cycles against the bound of 16. The 3,349 cells saved at 1 are 9% of the
block, and both settings lie well under the ceiling, so the count is no
reason to give up either target.

The cell area is 22% over the 550,000 um2 of the plan. The outline was
computed by flow/floorplan.py from the cell area of 669,957 um2 and the
macro area of 708,498.9 um2 at 52% starting utilization and a die of 1.6:1,
with margins of 20.16 um east and west and 22.68 um north and south. That
gives a die width of 1321.52 um, a core of 1281.60 x 2071.44 um after the
width is rounded up to whole sites and the height to the nearest row, and a
die of 1321.92 x 2116.80 um at 51.9% and 1.6013:1. The plan's own estimate
was about 1258 x 2014 um.

5. Not Checked
==============

The counts move with every RTL change, so the outline was recomputed from
each synthesis until the RTL was frozen. Synthesis counts the ten SRAM
macros with the cells, 41,384 at ROT_MACS = 2 in this run. Later commits,
the frozen RTL among them, synthesize to 41,234, which are 41,224 standard
cells, the synthesized cell count of the run record Sign-Off From a Clean
Checkout.
