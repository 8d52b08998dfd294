..
   -----------------------------------------------------------------------------
   21_rev2_change.rst    Metal-only change rev2 on the release 1.2 base
   -----------------------------------------------------------------------------

====================================
Run 21: Metal-Only Change rev2
====================================

1. Plan
=======

rev2 adds SAT_FLAGS[4] SYM_DROP and [5] SET_DROP and sets the revision to
0x02 on the routed base of release 1.2 (Specification, section 10.6). Each
flag's clear term comes from AXI-clock registers, so the flag flip-flops
become AXI-to-core endpoints on a frozen tree. Before the plan was fixed,
the clock arrivals of every spare flip-flop were read on the base layout
with sign-off's parasitics of that layout, against the AXI registers that
drive the clear term (wr_data[4], wr_data[5], wr_addr[2] to [7], wr_strb[0]
and wr_req, which arrive at 1.797 to 1.800 ns slow and 0.762 to 0.764 ns
fast). The table gives the clusters nearest to u_regs.

=========== ============ ============ ============ ==================
Cluster     Slow (ns)    Against AXI  Fast (ns)    Against AXI
=========== ============ ============ ============ ==================
spare_c47   1.757        -0.042       0.765        +0.002
spare_c23   1.744        -0.055       0.758        -0.005
spare_c29   1.729        -0.070       0.755        -0.008
spare_c17   1.750        -0.049       0.760        -0.003
=========== ============ ============ ============ ==================

Every near cluster lies well inside the limit of 0.143 ns. spare_c47 (the
cluster of u_regs and u_axi) and spare_c23 are the nearest free clusters to
the logic that each flag joins, 83.0 and 108.9 um from the centre of its
drivers and cut pin, and rev2_edit.tcl checks that it picks them. The drop
pulses are taken in inverted form from the buffered pulse nets beside the
counters, 0.24 and 0.29 mm from the clusters, since the pulse registers of
u_sym_in and u_est_wr stand far away. The clear term of bit 4 takes
wr_data[4] after the four hold buffers that the base has on it.

2. Layout script
================

The edit touches 26 nets: 10 spare output nets that become the new nets,
10 existing nets that gain pins (two of them, the read value bits, also
lose their gate), the two clusters' tie nets, and the nets of revision bits
0, 1 and 3 with the open net of rev_lo_1. The first attempts showed four
faults, each mended before the next run.

* rev_lo_0 has no access point. Its output pin lies under net11193's Metal2
  on the only track over it, so the router could reach it only with a short
  (scratch session, Metal2, 434.78 um). Moving net11193 would move a
  neighbour, so bit 0's load moved to the tie-low net of bit 3, the nearest
  bit that reads 0 in both revisions, 5.5 um away. u_regs.revision[0] keeps
  its Metal5 wire from rev_hi_0, cut at the old load.
* The trimmed tie nets were open (the report step's extraction stopped with
  RCX-0570). The mux2's pins overlap in their boxes, so one contact of A1
  was taken for A0's and dropped. Every element on a pin that stays is now
  kept.
* Sign-off's routing and drc checks found two Metal2 notches (M2.b, at
  509.90, 1922.27 and 447.99, 2043.23 um) where a trimmed tie net lost a
  patch that sat on a kept wire, and a Metal4 minimum area (M4.d, 593.28,
  2023.14 um) under the Via4 that bit 0's cut wire keeps. Patches on kept
  wires and the Metal4 wire below a kept Via4 now stay.
* The LEF of the rev2 views lists VDD and VSS first, because the layout
  tool keeps the order of a database read from DEF. The PIN blocks are
  equal, and rev2-handoff compares them PIN by PIN.

In the scratch session the router leaves markers where a changed net's held
wiring covers a pin that the session took off that net (64 to 71, all of
that kind when filtered against the changed nets' pins). The route is the
same at 4 and 8 threads, byte for byte.

3. Result
=========

The results below are from sign-off runs of koloa_thp_rev2 on the final
rev2 layout (--only runs, before the whole runs of the release).

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25
   figures: power_mw=40.595 setup_slack_ns=0.82531 hold_slack_ns=0.022939

The table compares rev2 with the base, both from sign-off.

========================= =============== ===============
Figure                    Base (1.2)      rev2
========================= =============== ===============
setup slack, slow         +0.825 ns       +0.825 ns
hold slack, fast          +0.022 ns       +0.023 ns
workload power            40.595 mW       40.595 mW
clock power               9.309 mW        9.309 mW
timed endpoints           29,602          29,606
wire length               2,319,020 um    2,321,006 um
vias                      353,564         353,636
AXI/core pairs            1,389           1,407
========================= =============== ===============

The flag inputs have hold slack of 0.20 ns (SYM_DROP) and 0.09 ns
(SET_DROP) at the fast corner, and setup slack of 3.94 and 4.11 ns at the
slow corner without OCV (own session with sign-off's parasitics), so no
spare buffer was taken for hold repair. The 18 AXI/core pairs that rev2
adds lie within -0.056 to -0.040 ns at the slow corner and -0.006 to
+0.003 ns at the fast corner, by the arrivals of section 1.

4. Testbench
============

The patched testbench passed the bench and coverage checks of the
configuration and gatesim on the rev2 netlist (24 of 24). drop_flags sweeps
a drop against a CLR_COUNTS write and against a clearing write, 1 to 24
core edges after the write begins. SYM_DROP meets the write at a delay of
13 and SET_DROP at 8, on the RTL and on a synthesized netlist alike, and at
that delay the counter misses the drop while the flag takes it and stays
set through the clearing write.

The mutants drawn from the rev2 RTL (sign-off's mutants check, 260 s at
4 threads) left the four survivors of the base and none in the new logic,
because none fell on it. Thirteen mutants of the flag logic were therefore
written by hand in a scratch copy: clear winning over a same-cycle drop,
CLR_COUNTS or any CTRL write clearing the flags, the flag set only below
0xFFFF or by a saturated counter, a drop in a CLR_COUNTS cycle ignored, a
clear without WSTRB[0] or by a write of 0, clear or read bits swapped, and
each event missing or swapped. drop_flags caught each one. They are not a
committed check.

5. Not run
==========

The unit benches of tests/unit/regs are the base's and were not run on the
rev2 RTL. The scratch session's router markers are not filtered by any
committed check; the layout's DRC and LVS are sign-off's.
