..
   -----------------------------------------------------------------------------
   08_own_checks.rst    First runs of the project's own sign-off checks
   -----------------------------------------------------------------------------

=====================================
Run 08: Own Checks on the ECO Layout
=====================================

1. Runs
=======

The project's own checks (scripts/checks.mk) were first run on the placed
design, on the synthesized netlist and on routed layouts after the ECO.
Then ``make signoff`` ran from a clean clone (3 threads, 27 minutes). It
rebuilt the block to GDS, gave SIGNOFF PASS (setup slack 0.719 ns, hold
0.080 ns) and ran every own check on the ECO layout. The table below gives
the figures of that run.

=====================  ====================================  ========
Check                  Figure                                Result
=====================  ====================================  ========
check-scan-shift       6 x 1022, 272 and 142 flops           pass
check-reset-known      17 control outputs, RTL and netlist   pass
check-hold-area        2.26% of cell area (limit 8%)         pass
check-clock-skew       pair skew -0.058 to 0.068 ns          pass
check-clock-slew       no clock-path limit in the SDC        pass
check-final-floorplan  placed utilization 58.48%             pass
check-final-cells      49,520 instances on the list          pass
=====================  ====================================  ========

Every check also failed once on a broken input of its ``-fails`` target.

2. Report Clock Ready After Power-Up
====================================

The first four-state run of the synthesized netlist asserted all three
resets together for their minimum lengths. rpt_ready then stayed unknown to
the end of the run, while the RTL passed:

.. code-block:: text

   resets released at 253.541 ns: rst_n 2, s_axi_aresetn 16, rpt_rst_n 2 cycles
   output rpt_ready       clock rpt_clk     known from never      unknown samples judged  351  FAIL

The report side left its reset about 200 ns before the core was defined, at
core edge 30 after rst_n falls. It sampled unknown clear and acknowledge
levels from the core side of the FIFO, and the ready register held its own
unknown value through the room comparison, which adds rpt_ready to the
occupancy. In silicon the port could open before the core behind it is
defined. The Specification (section 8.5) now requires rpt_rst_n at
power-up to stay low until 30 core cycles after rst_n falls, and the check
applies that rule: the report reset lasts 27 rpt_clk cycles and every output
is known.

3. Clock Skew Between core_clk and axi_clk
==========================================

The first skew readings put the AXI registers 0.4 to 0.7 ns after the core
registers they meet, against 0.02 ns in the tree builder's figures. The
check had extracted the routed layout, but the timer only reads extracted
values through a SPEF, so every wire counted as zero. The check now writes
the SPEF and reads it back, with the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast corner. The table below gives the readings on
the ECO layouts, slow corner.

=================================  ==============  ==================
Reading                            Core mean (ns)  Pair skew (ns)
=================================  ==============  ==================
without parasitics (first ECO)     1.344           -0.467 to -0.393
with SPEF read back (first ECO)    1.983           0.053 to 0.135
with SPEF read back (23:39 ECO)    1.964           -0.058 to 0.058
clean build of the whole run       1.919           -0.058 to 0.068
=================================  ==============  ==================

The first limit of 0.05 ns was replaced by 2% of the core period
(0.143 ns), the balance rule of the Specification (section 7.2). In the
whole run every setup and hold slack between the two clocks is positive,
hold at least 0.087 ns at the fast corner.

4. Open Items
=============

The floorplan check first failed on the final layout, at a placed
utilization of 97.11%, because it counted the fill cells. It now reads a
copy of the final DEF without them. A CTS database before routing was not
checked, and the reset check covers the three resets asserted together at
power-up only.
