..
   -----------------------------------------------------------------------------
   06_clock_tree.rst    Early SRAM branch and AXI balance of the clock tree
   -----------------------------------------------------------------------------

====================================
Run 06: Clock Tree and Route to GDS
====================================

1. Run
======

The placed design of the 22:57 placement (one clock per scan chain) was
taken through the clock tree, timing repair at the slow and fast corners,
global and detailed routing on Metal2 to Metal5, fill and the GDS merge
(``make final``, 4 threads). Figures in section 2 were read after the tree
on placement parasitics, and those in section 4 on the routed database with
extracted parasitics (``make clock-figures``). A clock arrival is the late
arrival at the slow corner, derates included.

2. Clock Tree
=============

With the stock tree builder, the SRAM clock pins were balanced with the
registers on one tree and axi_clk was built as a separate shallow tree. The
core tree is about 1.6 ns deep, while the AXI tree is 0.44 ns, so the AXI
registers were clocked 1.37 ns ahead of the core registers they exchange
data with, and hold repair padded every path between the two domains.

The project tree takes the SRAM clock pins off the core clock before the
builder runs and gives them a tree of their own, fed from the clock port
(flow/cts.tcl, flow/post_cts.tcl). Buffers are then put ahead of the
register tree until the SRAM branch leads it by 1.0 ns, and ahead of the
AXI tree until the AXI registers are clocked with the core registers that
they meet. The table below compares the two trees after repair at the
tree stage.

=====================================  ===============  ===============
Figure                                 Stock tree       Project tree
=====================================  ===============  ===============
Register tree mean arrival             1.83 ns          2.12 ns
SRAM lead over the registers           0.885 ns         1.072 ns
AXI registers ahead of core            1.375 ns         -0.029 ns
Root delay buffers (core, AXI)         0, 0             3, 13
Hold buffers after the tree            2,144            1,116
Hold buffer share of cell area         2.74%            1.25%
=====================================  ===============  ===============

The stock builder already clocks the SRAMs 0.885 ns early, because it
counts their clock pins as macro sinks. The AXI imbalance was therefore
the larger cost.

3. Route
========

Global route ended with one gcell edge one track over its adjusted
capacity, with free tracks left, and the fullest region at 93% of what
detailed routing can fill. Repair at global route added 750 hold buffers,
most of them on paths into the SRAMs. Detailed routing ended with no
violation, and no antenna violation was left.

4. Routed Figures
=================

The table below gives the figures of the routed database after the ECO of
the run record First Sign-Off and the ECO, with extracted parasitics.

=====================================  ================
Figure                                 Routed
=====================================  ================
Register tree mean arrival             1.832 ns
SRAM branch mean arrival               0.845 ns
SRAM lead over the registers           0.987 ns
AXI registers after the core           0.033 ns
Hold buffers                           1,859 cells, 17,311 um2
Hold buffer share of cell area         2.06%
Standard cell area                     841,540 um2
Utilization (cells and macros)         58.5%
Wire length                            2.28 m
=====================================  ================

Placement parasitics overstate the long core tree by about 0.25 ns against
extraction, while the AXI root delay is nearly all cell delay. The AXI
registers therefore came out 0.29 ns late after routing, which the ECO
mended (run record First Sign-Off and the ECO).

5. Not Checked
==============

Setup misses of -5.9 ns and -4.7 ns remain on scan_in[6] and scan_out[6],
which the flow constraints still time against core_clk while chain 6 runs
in the rpt_clk domain. They are constraint faults, not layout ones, and
they also cost about ten hold buffers on scan_out[6]. The stock tree was
not routed.
