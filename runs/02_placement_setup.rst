..
   -----------------------------------------------------------------------------
   02_placement_setup.rst    Setup at placement before and after repair
   -----------------------------------------------------------------------------

=================================
Run 02: Setup Timing at Placement
=================================

1. Run
======

The flow ran from synthesis through global and detailed placement at
ROT_MACS = 2, with every flop swapped to the sdfrbpq scan family, the
clock gates in place, 5% derates, the specified setup uncertainty and the
flow constraints, in which scan_en and test_mode are free. Timing was read
at the slow corner (1.08 V, 125 C) with placement parasitics and ideal
clocks (``make timing``).

2. Without Setup Repair
=======================

The stock placement stages size and buffer for slew, capacitance and
fanout only. That left 46 endpoints failing, all in two places:

========================================  =========  ==========
Endpoints                                 Count      Worst (ns)
========================================  =========  ==========
u_factor.rot0_wr_data, rot1_wr_data       37         -1.132
u_factor.q_sat                            1          -0.934
u_rotate.g_cmac[*].u_cmac.v_copy          7          -0.177
u_rotate.g_cmac[1].u_cmac.ring_re         1          -0.124
========================================  =========  ==========

The worst path runs from u_factor.word[0] through 20 gates of the
coefficient rounding and saturation (4.30 ns), then into two long nets to
the write data registers, which are placed near the rotation channels:

.. code-block:: text

     2    0.127    1.190    1.002    5.302 v _54009_/X (sg13g2_xor2_1)
     1    0.118    1.780    1.414    7.308 ^ _54033_/Y (sg13g2_o21ai_1)
                   1.786    0.088    7.396 ^ u_factor.rot1_wr_data[44]$_DFF_P_/D
                                    -1.132   slack (VIOLATED)

A drive-1 gate on 0.12 pF costs 1.4 ns here. The CMAC paths are the second
cycle of the cancellation recurrence (u_cancel.step to v_copy, 27 gates and
6.75 ns), whose register copies sit at the far end of the rotation array.

3. Fix
======

Setup repair (repair_timing -setup) now runs after the placement sizing
step (flow/place_repair.tcl), so that long nets are buffered and their
drivers sized before detailed placement. Hold waits for the clock tree.

The table below gives the figures before and after.

==============================  ===============  ==============
Figure                          Without repair   With repair
==============================  ===============  ==============
Worst setup slack (ns)          -1.132           +0.269
Total negative slack (ns)       -17.598          0.000
Worst hold slack, ideal (ns)    -0.747           -0.745
Cell area (um2)                 812,617          807,629
==============================  ===============  ==============

After repair the worst path is the SRAM read of u_fba to its capture
register (macro clock to output 5.53 ns at the slow corner), which the early
SRAM clock branch will relieve by about 1 ns.

4. Not Checked
==============

Hold, the clock tree, the fast corner and extracted parasitics were not
run. The RTL changes above are not needed to meet the placement target,
but the coefficient formatting and the v_copy registers carry the least
margin before repair.
