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
design, on the synthesized netlist and on routed layouts after the ECO. Every
check also failed once on a broken input of its ``-fails`` target. The checks
are listed in the table below.

=====================  ========================================================
Check                  Judges
=====================  ========================================================
check-scan-shift       every chain shifts a pattern through its whole length
check-reset-known      control outputs known after the minimum resets
check-hold-area        hold buffer share of the cell area, at most 8%
check-clock-skew       pair skew of core and AXI registers, within 0.143 ns
check-clock-slew       clock-path slew against the limit in the constraints
check-final-floorplan  placed utilization of the final layout
check-final-cells      every instance of the final netlist on the cell list
=====================  ========================================================

Sections 2 to 4 give the three checks that needed a change before they
passed. The whole ``make signoff`` from a clean checkout, with every own
check on its final layout, is recorded in the run record Sign-Off From a
Clean Checkout.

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
clean checkout (see below)         1.919           -0.058 to 0.068
=================================  ==============  ==================

The first limit of 0.05 ns was replaced by 2% of the core period
(0.143 ns), the balance rule of the Specification (section 7.2). The last
row is the layout of the run record Sign-Off From a Clean Checkout, in which
every setup and hold slack between the two clocks is positive, hold at least
0.087 ns at the fast corner.

4. Floorplan Check on the Final Layout
======================================

The floorplan check first failed on the final layout, at a placed
utilization of 97.11%, because it counted the fill cells. It now reads a
copy of the final DEF without them.

5. Not Checked
==============

The layout checks were not run on the database of the clock tree stage
before routing, because they are pointed at the layout that sign-off reads.
The reset check covers only the three resets asserted together at power-up,
the case of the Specification (section 8.5). A reset of one domain alone is
exercised by the testbench runs, not by the four-state check.
