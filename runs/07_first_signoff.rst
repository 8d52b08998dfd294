..
   -----------------------------------------------------------------------------
   07_first_signoff.rst    First whole sign-off runs and the layout ECO
   -----------------------------------------------------------------------------

===================================
Run 07: First Sign-Off and the ECO
===================================

1. Runs
=======

Two whole sign-off runs were made with the block's configuration, pointed
at a copy of the routed layout and of the netlist that it was placed from,
so that synthesis and placement could go on beside them (4 cores, about
15 minutes each, DRC without the extra rules).

==========  ===================================  ===========================
Run         Layout                               Constraints
==========  ===================================  ===========================
signoff1    22:43 placement, routed, no ECO      chains crossing clocks
signoff2    22:57 placement, routed, with ECO    one clock per chain
==========  ===================================  ===========================

2. First Run
============

The first run passed 27 checks, among them slack in both modes at all three
corners, clocks, DRC, LVS, routing, antenna, IR drop and the gate-level
bench. It failed three:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4]
   FAIL  rtl          5 of 6 items passed
           fail registers: 18 of 6546 registers' next states differ from the RTL:
           u_factor.u_cordic.gain_valid, u_factor.u_cordic.valid[0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for koloa_thp

Hold repair on the routed database had replaced the input buffers of
scan_in[3] and scan_in[4], whose first scan flops sit near the pins, by
direct wires, so those ports drove a flop's scan input. The rtl failure
lies in synthesis of the CORDIC valid chain, which the layout does not
touch: equiv, which compares the final netlist with the synthesized one,
passed. The record row is written once a run is made with ``--record``.

3. ECO
======

The ECO (flow/eco.tcl) works on the final database with extracted
parasitics. It puts a buffer back on every signal port that switches and
meets a cell other than a buffer, trims the AXI root delay by whole
buffers, repairs only setup or hold that miss, and reroutes the nets whose
pins changed. The table below gives its effect on the 22:57 layout.

====================================  ==============  ==============
Figure                                Before ECO      After ECO
====================================  ==============  ==============
Ports on logic without a buffer       2               0
AXI registers after the core          0.292 ns        0.033 ns
Hold slack, flow corners              -0.030 ns       0.032 ns
Nets rerouted                         --              5
Router violations                     0               0
====================================  ==============  ==============

The AXI delay chain was built on placement parasitics, which overstate the
core tree by about 0.25 ns, so two of its 13 buffers were removed.

4. Second Run
=============

The second run shows the electrical check clean. Its setup misses are the
two scan ports of chain 6, which runs in the rpt_clk domain since the
chains were split by clock, while the constraints still time scan_in[6]
and scan_out[6] against core_clk:

.. code-block:: text

   FAIL  slack        36 of 42 items passed
           fail setup/func/slow_1p08V_125C: -5.9599 ns (at least 0),
           scan_in[6] to u_rpt_fifo.slot_q[1][24]$_DFFE_PP_/SCD; 1 of 13683 endpoints miss
           fail output_setup/func/slow_1p08V_125C: -4.3917 ns (at least 0),
           u_rpt_fifo.beat_q[27]$_DFF_P_/Q to scan_out[6]; 1 of 177 endpoints miss

The structure check also fails, because the allowance for the scan lockup
latches now matches no latch. Both are mended in the constraints and the
sign-off configuration, not in the layout.

5. Not Checked
==============

The first run's layout was not taken through the ECO, and the second run's
layout was not signed off with constraints that know the per-clock chains.
Metal fill and the density rules were not run, because no target asks for
them and the sign-off configuration does not enable density. DRC ran without
the kit's extra rules, which are left out as at a release of a block over
10,000 cells. The kit's stricter antenna deck was not run, because it takes
about half an hour and is not part of sign-off.
