..
   -----------------------------------------------------------------------------
   13_scan_chain_ends.rst    Scan chains ended on reset flops
   -----------------------------------------------------------------------------

==========================================
Run 13: Scan Chains Ending on Reset Flops
==========================================

1. Cause
========

The stitching cut the location order of each clock's flops into chains
without regard to the last flop. On the placed netlist of commit a67e275
chains 1, 2 and 4 ended on flops without reset (u_out.entry[0][78],
u_factor.regs[27][6] and u_factor.angles[2][13]), so scan_out[1], [2] and
[4] stayed unknown after reset with test_mode and scan_en low. Chain 6 ended
on u_rpt_fifo.beat_q[27], which has no reset either but loads the idle
report data in every cycle. The reset check judged only the control outputs,
on the RTL and on the synthesized netlist, in both of which scan_out is tied
low, so it could not see the chain ends. The extended check below, run on
the placed netlist of a67e275, gives:

.. code-block:: text

   output scan_out[1]     clock clk         known from never      unknown samples judged  400  FAIL
   output scan_out[2]     clock clk         known from never      unknown samples judged  400  FAIL
   output scan_out[4]     clock clk         known from never      unknown samples judged  400  FAIL
   3 of 21 outputs unknown after reset

2. Fix
======

Every chain now ends on a flop whose reset pin is driven by a reset net and
not by a tie cell (flow/scan_stitch.tcl). Where the location order ends a
chain on a flop without reset, the group of flops that ends on a reset flop
and starts nearest to that end is moved to the end of the chain. A group is
a flop followed by the flops that it alone feeds, so a synchronizer's first
stage still never ends a chain, and the chain lengths do not change.

The reset check (make check-reset-known) now judges every output port after
the minimum resets of the Specification, sections 8.4 and 8.5, on the RTL
and on the stitched netlist: the placed netlist by default and the final
netlist in make signoff. A log that lacks a result line for any output of
the top module fails the check. Two negative targets were added, which
own-checks-fails runs with the others:

* check-reset-known-fails-scan drives scan_out[1] of a copy of the stitched
  netlist from the last flop of chain 1 whose reset pin is tied off
  (scripts/scan_chains.py unreset).
* check-reset-known-fails-ports removes the sym_ready line from a passing
  log of the RTL.

3. Result
=========

The chains of the placed design end on the flops in the table below. The
last column gives the distance from the flop ahead of the end to the end
flop, by the placed locations.

=====  =========  ===============================  ==============  =========
Chain  Clock      Last flop                        Groups passed   Last hop
=====  =========  ===============================  ==============  =========
0      core_clk   u_seq.fb_rd_addr[7]              0               19 um
1      core_clk   u_out.ifft_data[94]              7               17 um
2      core_clk   u_seq.shadow_free                564             193 um
3      core_clk   u_factor.prefetch_count[3]       0               19 um
4      core_clk   u_factor.angle_busy[7]           244             33 um
5      core_clk   u_regs.wr_ack                    0               89 um
6      rpt_clk    u_rpt_fifo.beat_valid_q          81              234 um
7      axi_clk    u_axi.s_axi_rdata[24]            0               6 um
=====  =========  ===============================  ==============  =========

The figures before and after the change are given in the table below. The
scan wire is the sum of the distances between consecutive flops of all
chains. The two placements differ slightly, so it compares only roughly.

==============================  ======================  ======================
Figure                          a67e275                 this run
==============================  ======================  ======================
Outputs unknown after reset     3 of 21                 0 of 21
Chain lengths                   6 x 1,022, 272, 142     6 x 1,022, 272, 142
Scan wire                       157,178 um              156,712 um
Worst setup slack, placed       not run                 +0.511 ns
==============================  ======================  ======================

These targets passed on the placed design: check-scan-shift (every chain
shifted out after exactly its length), check-reset-known (RTL and placed
netlist), check-floorplan, check-place and make early (SIGNOFF PARTIAL with
lock, exceptions, constrained and sdc passing, as an early run gives).
check-scan-shift-fails, check-reset-known-fails, check-reset-known-fails-scan
and check-reset-known-fails-ports each failed on their broken input:

.. code-block:: text

   output scan_out[1]     clock clk         known from never      unknown samples judged  400  FAIL
   FAIL: outputs not judged: sym_ready
   chain 5  length  1022  520 of 1087 bits wrong, no delay matches  FAIL

4. Not Checked
==============

The clock tree, routing and sign-off were not run on the new stitching, so
the final netlist has not been through the reset check and the chain table
of the Specification holds the placed figures. Shift-mode timing and
equivalence were not run. make ci does not run the reset check, so the
chain-end rule is judged only by check-reset-known, outside CI. The check
covers the three resets asserted together at power-up, not a reset of one
domain alone.
