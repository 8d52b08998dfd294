..
   -----------------------------------------------------------------------------
   12_approved_liberty.rst    Sign-off timed on the approved Liberty copies
   -----------------------------------------------------------------------------

==============================================
Run 12: Sign-Off on the Approved Liberty
==============================================

1. Run
======

A fresh clone of commit 67df79e was built with ``make signoff`` in an empty
build folder. The commits after the clean checkout of run record Sign-Off
From a Clean Checkout hold the core at its frozen size (4799230), add file
banners (d6dfa4a) and make sign-off time the layout on the approved Liberty
copies that scripts/cell_list.py writes from the kit's libraries (67df79e),
in place of the flow platform's copies of the kit's Liberty. The layout came
out the same as in that earlier record (cell area 840,100 um2, wire length
2.29 m, 354,826 vias).

2. Result
=========

Every check passed but record, because the setup slack read on the approved
copies lies more than 2% of the period below the figure recorded from the
platform's Liberty:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 365 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.53284, recorded as 0.71905 (within 0.143)
   SIGNOFF FAIL koloa_thp (not signed off): 29 passed; failed: record

The worst setup path is unchanged in kind (from u_factor.word[1] in the
factorization engine, slack 0.533 ns). The two sets of Liberty files are
separate copies of the kit's tables, and the approved copies are the ones
that synthesis, placement, the tree and repair read, so sign-off now sees
the same cells as the flow. The same layout was then run once more with
``--record``, which renewed runs/signoff.csv with these figures, and a third
time without it, which compared every figure with the renewed record:

.. code-block:: text

   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The table below compares the main figures of the two timing libraries on
the same layout.

=====================================  ===============  ===============
Figure                                 Platform copy    Approved copy
=====================================  ===============  ===============
Setup slack, func, slow                0.719 ns         0.533 ns
Hold slack, fast                       0.080 ns         0.065 ns
Clock skew, port skew                  0.163, 0.071 ns  0.163, 0.071 ns
Power of the workload                  56.1 mW          56.8 mW
Static IR drop                         0.77 mV          0.79 mV
=====================================  ===============  ===============

Every own check of ``make signoff`` passed again: the eight chains shift
through their lengths, every control output is known after the minimum
resets, hold buffers take 2.26% of cell area, the core and AXI register
pairs lie within -0.058 to 0.068 ns at the slow corner against 0.143 ns,
and the final layout keeps the floorplan targets with every cell on the
approved list.

3. Not Checked
==============

Metal fill and the density rules were not run, because no target asks for
them. The kit's extra DRC rules were left out as at a release of a block
over 10,000 cells, and the kit's stricter antenna deck, which is not part
of sign-off, was not run.
