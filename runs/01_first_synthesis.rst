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
does. Log lines of both runs are in tools/logs/first_synthesis.txt.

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
of 8, and the latency from input-buffer read to output beat grows to about
21 cycles against the bound of 16. The 3,349 cells saved at 1 are 9% of the
block, and both settings lie well under the ceiling, so the count is no
reason to give up either target.

The cell area is 22% over the 550,000 um2 of the plan. The outline at 52%
starting utilization grows to 1320.96 x 2113.02 um (plan 1258 x 2014 um).

5. Not Checked
==============

The counts move with every RTL change (41,234 cells in all at ROT_MACS = 2
on a later commit), so the outline is recomputed from each synthesis until
the RTL is frozen.
