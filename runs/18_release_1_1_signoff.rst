..
   -----------------------------------------------------------------------------
   18_release_1_1_signoff.rst    Whole sign-off of release 1.1 from a clean
   checkout
   -----------------------------------------------------------------------------

==============================
Run 18: Release 1.1 Sign-Off
==============================

1. Run
======

A fresh clone of commit 494cbf6 was built in an empty build folder with
``make signoff SIGNOFF_ARGS=--release``, at the default thread counts
(THREADS = 6, LAYOUT_THREADS = 4). The run took 24 minutes from synthesis to
the last own check. runs/signoff.csv had been renewed from a passing whole
run with --record of the same code (run 17), and this run built the same
layout: its final DEF is byte for byte that of the record run, and the
record check passes.

2. Sign-off
===========

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 17 checks passed too (lock, design, size, structure, placement,
crossings, antenna, grid, routing, macros, parasitics, electrical, corners,
coverage, constrained, exceptions, sdc). The kit's extra DRC rules are left
out as at a release of over 10,000 cells, and sign-off does not check
density. The rtl check notes that 10 of 21,987 compare points rest on
20,000 random cycles, not on a proof.

3. Own checks and reports
=========================

Every own check passed: scan shift through all eight chains and outputs
known after reset (0 of 21 unknown) on the final netlist, hold buffers
1.78% of cell area, AXI against core skew -0.023 to 0.031 ns slow and
-0.043 to 0.044 ns fast, clock-path slew 0.134, 0.102 and 0.085 ns, the
final floorplan (starting utilization 51.37% in the frozen outline) and the
final cells. The hand-off read-back passed (check_views: PASS, 0 failures),
and make check-views-fails rejected all nine broken copies. make
unit-power, power-idle, clock-gates, unit-cells and closure-paths were run
in the release clone, and the first three equal those of the record run.

4. Figures against release 1.0
==============================

============================== ============== ==============
Figure                         Release 1.0    Release 1.1
============================== ============== ==============
workload power, typical        57.02 mW       40.18 mW
clock network power            13.63 mW       9.18 mW
engine, make unit-power        17.93 mW       5.82 mW
idle, make power-idle          44.2 mW        20.6 mW
setup slack, func slow         +0.508 ns      +0.658 ns
hold slack, fast               +0.054 ns      +0.029 ns
logic cells                    38,682         37,097
cell area                      840,933 um2    821,666 um2
IR drop                        0.78 mV        0.60 mV
tree buffers                   1,070          1,216
clock gates                    7              85
============================== ============== ==============

Sign-off's power comes from a workload simulation without cell delays, so
glitch power is left out. The idle figure is the project's own run
(Koloa-THP Specification, section 11.3).
