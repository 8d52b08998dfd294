..
   -----------------------------------------------------------------------------
   10_clean_signoff.rst    Sign-off from a clean checkout of the frozen RTL
   -----------------------------------------------------------------------------

==============================================
Run 10: Sign-Off From a Clean Checkout
==============================================

1. Run
======

A fresh clone of commit 3c44678, which holds the RTL frozen at d2e3090, was
built with ``make signoff`` in an empty build folder: cell list, synthesis,
floorplan, scan insertion, placement, clock tree, routing, fill, GDS, the
ECO stage, the hand-off views, a whole sign-off run of the block's
configuration (4 cores, 17 minutes) and every own check. The same layout
was then run once more with ``--record`` to renew runs/signoff.csv, and the
routed picture runs/routed.png was drawn from it.

2. Sign-Off Result
==================

The sign-off run ended as follows.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 360 s
   PASS  clocks       22 of 22 items passed, 530 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  lvs          10 of 10 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 1005 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table below gives the main figures of the report.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Setup slack, func, slow                0.719 ns
Hold slack, func, fast                 0.086 ns
Hold slack, shift, fast                0.080 ns
Clock skew, port skew                  0.163 ns, 0.071 ns
Clock slew at the typical corner       58 ps
Synthesized cells                      41,224
Logic cells, registers                 38,682, 6,546
Standard cell area                     840,100 um2
Die                                    1320.96 x 2113.02 um (1.5996:1)
Utilization                            58.5%
Wire length, vias                      2.29 m, 354,826
Power of the workload                  56.1 mW
Static IR drop                         0.77 mV (0.064%)
Lines, branches covered                99.8%, 99.2%
Mutants caught, all and control        29 of 30, 17 of 20
DRC and router violations              0
=====================================  ======================

The mutants left alive and the argument for each are given in the run record
Mutant Survivors.

3. Own Checks
=============

Every own check of ``make signoff`` passed on the final layout:

.. code-block:: text

   chain 0  length  1022  shifted out after  1022 edges  pass
   chain 6  length   272  shifted out after   272 edges  pass
   chain 7  length   142  shifted out after   142 edges  pass
   2108 edges shifted, 0 of 8 chains failed
   hold buffers       1975 cells     18946.0 um2
   share              2.26 %   limit 8.00 %
   axi_clk  to core_clk   1314 pairs  from  -0.058 to   0.068 ns
   core_clk to axi_clk      75 pairs  from  -0.005 to   0.059 ns
   0 of 1389 pairs over the limit
   check_floorplan: placed_utilization   58.48%
   check_floorplan: PASS

The skew lines above are those of the slow corner. At the fast corner every
pair lies within -0.018 to 0.044 ns, against the limit of 0.143 ns.

The reset check found every control output known after the minimum resets
on the RTL and on the synthesized netlist. The clock-path slew check had
nothing to judge, because the constraints set no clock-path slew limit.

4. Not Checked
==============

Metal fill and the density rules were not run, because no target asks for
them and the sign-off configuration does not enable density. DRC ran without
the kit's extra rules, which are left out as at a release of a block over
10,000 cells. The kit's stricter antenna deck was not run, because it takes
about half an hour and is not part of sign-off.

The own layout checks ran on the final layout only, not on the database of
the clock tree stage, because ``make signoff`` points them at the layout
that sign-off reads. The reset check covers only the three resets asserted
together at power-up, the case of the Specification (section 8.5). A reset
of one domain alone is exercised by the testbench runs, not by the
four-state check. The hand-off Liberty views were written but not used at a
higher level, because the block is the only level of the project.

This run timed the layout on the flow platform's copies of the kit's
Liberty. The two later flow changes, timing on the approved Liberty copies
(commit 67df79e) and the core held at 1280.64 x 2067.66 um (commit 4799230),
were run through sign-off in the run record Sign-Off on the Approved
Liberty, whose layout came out the same as this one.
