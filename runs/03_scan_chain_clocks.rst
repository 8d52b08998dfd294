..
   -----------------------------------------------------------------------------
   03_scan_chain_clocks.rst    Scan chains kept within one clock each
   -----------------------------------------------------------------------------

=====================================
Run 03: One Clock for Each Scan Chain
=====================================

1. Cause
========

The first stitching cut one serpentine over all flops into eight equal
chains, with a lockup latch (sg13g2_dllrq_1) wherever a chain passed from
one clock to another. Two latches were needed, between s_axi_aclk and
rpt_clk and between rpt_clk and clk. In the flow constraints, where
scan_en is free, the step from a latch to the next flop was timed as a
functional path between two clocks, and placement repair reported it as the
worst path (-1.869 ns, scan_lockup_1/GATE_N to a u_cancel scan input).

2. Fix
======

Chains are now given to each clock in proportion to its flops, with at
least one each, and no chain changes clock. The table below lists the
chains of this run.

==========  =============  =============  ===============
Chains      Clock          Flops          Flops a chain
==========  =============  =============  ===============
0 to 5      core_clk       6,132          1,022
6           rpt_clk        272            272
7           axi_clk        142            142
==========  =============  =============  ===============

The longest chain is 1,022 flops against 819 for eight equal chains, which
adds 25% to the shift time.

3. Result
=========

The scan ports of chains 6 and 7 are still referenced to core_clk in the
constraints, so their paths are now timed between rpt_clk and core_clk. The
table below shows the placed slack with the committed constraints and with
a copy that references scan_in[6], scan_out[6] to rpt_clk and scan_in[7],
scan_out[7] to axi_clk.

==============================  =====================  ==================
Figure                          Committed constraints  Ports on own clock
==============================  =====================  ==================
Worst setup slack (ns)          -5.072                 +0.528
Total negative slack (ns)       -10.125                0.000
Failing endpoints               2                      0
==============================  =====================  ==================

The two failing endpoints are scan_out[6] and the first flop of chain 6.
Every other endpoint has 0.62 ns or more.

4. Not Checked
==============

The shift mode was not timed, and no shift simulation ran through the
chains. The constraints still need the port references of chains 6 and 7.
