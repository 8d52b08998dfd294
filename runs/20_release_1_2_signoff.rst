..
   -----------------------------------------------------------------------------
   20_release_1_2_signoff.rst    Whole sign-off of release 1.2 from a clean
   checkout
   -----------------------------------------------------------------------------

==============================
Run 20: Release 1.2 Sign-Off
==============================

1. Run
======

A fresh clone of commit 1cfc74d was built in an empty build folder with
``make signoff SIGNOFF_ARGS=--release``, at the default thread counts
(THREADS = 6, LAYOUT_THREADS = 4). The run took 29 minutes from synthesis to
the last own check. runs/signoff.csv had been renewed from a
passing whole run with --record of the same code (run record Spare Cells
and Revision Ties), and this run built the same layout: its final DEF is
byte for byte that of the record run, every figure of sign-off's report but
the RTL simulation time is equal, and the record check passes.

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
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 17 checks passed too (lock, design, size, structure, placement,
crossings, antenna, grid, routing, macros, parasitics, electrical, corners,
coverage, constrained, exceptions, sdc). Sign-off does not check density.
The rtl check proved every compare point; it compares 6,546 registers, the
51 spare flip-flops being kit cells of the RTL whose Q reaches no output
with scan_en low, while equiv compares all 6,597.

3. Kit's extra DRC rules
========================

The release run leaves the extra rules out. They were run once on this
layout in a drc run of their own:

.. code-block:: text

   signoff run -j 4 signoff/koloa_thp_extra_drc.toml --only drc --out build/signoff/drc_extra_12b
   PASS  drc          3 of 3 items passed, 1066 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

Every marker database of that run is empty (main, front-end, well and the
six extra-rule decks; the maximum rule set reported 0 errors in 876 s). No
marker is left to explain. The whole run with --record of the same layout
ran the same 862 rules with no marker. The SRAMs are black boxes to the
deck, and fill and density were not checked, as the block is handed over
without fill.

4. Own checks and reports
=========================

Every own check passed in the release clone: scan shift through all eight
chains and outputs known after reset (0 of 21 unknown) on the final
netlist, hold buffers 2.46% of cell area, AXI against core skew -0.071 to
0.054 ns slow and -0.029 to 0.041 ns fast, clock-path slew 0.141, 0.109 and
0.090 ns, the final floorplan (starting utilization 51.77% in the frozen
outline), the final cells and make spare-cells. The hand-off read-back
passed. make own-checks-fails, with check-views-fails and the new
spare-cells-fails, was run in the working build on the record run's layout,
whose DEF equals this one, and rejected every broken copy; it was not run
in the release clone. make unit-power, power-idle and closure-paths were
run the same way. closure-paths, which now reads sign-off's parasitics
before the constraints, gives the worst hold as sign-off does: 0.022 ns,
scan_in[1] into the scan input of u_factor.fb_wr_data[7], in both modes.

The spare report (make spare-cells) read:

.. code-block:: text

   spare cells             765     9808.6
   revision ties            16      116.1
   largest distance     197.4 um (limit 200 um)
   cells over 200 um    0
   DEF status           FIXED 781
   DEF at listed place  781 of 781
   GDS references       781 of 781 (top cell koloa_thp)
   view      cells tie_nets inputs_tied outputs_open flops_ok revision
   netlist     781       51        1326          663       51     0x01
   DEF         781       51        1326          663       51     0x01
   spare-cells: PASS

The unit clusters lie 17.7 um (u_regs with u_axi), 35.2 um (u_est_wr) and
38.5 um (u_seq) from the median place of their unit's cells, and 31.6 um
(u_rpt_fifo) from the median of the 48 cells named after the FIFO's core-clock
registers, inside
the box of each region that the report checks. The spare flip-flops sit in chains 0 to 5,
none at a chain end; the core chains hold 1,028 to 1,031 flops (release 1.1: 1,016 to
1,028).

5. Figures against release 1.1
==============================

============================== ============== ==============
Figure                         Release 1.1    Release 1.2
============================== ============== ==============
workload power, typical        40.18 mW       40.59 mW
clock network power            9.18 mW        9.31 mW
engine, make unit-power        5.82 mW        5.78 mW
idle, make power-idle          20.6 mW        21.0 mW
setup slack, func slow         +0.658 ns      +0.825 ns
hold slack, fast               +0.029 ns      +0.022 ns
logic cells                    37,097         37,807
synthesized cells              39,389         40,155
cell area                      821,666 um2    850,250 um2
starting utilization           51.37%         51.77%
IR drop                        0.60 mV        0.599 mV
hold buffers                   1.78%          2.46%
tree buffers                   1,216          1,439
clock gates                    85             85
spare clusters                 none           51 (9,809 um2)
============================== ============== ==============

The workload power stays under the 41.0 mW of the target, of which 0.32 mW
is the spare flip-flops' clock pins. Sign-off's power comes from a workload
simulation without cell delays, so glitch power is left out.

6. Not run
==========

Fill and density rules, the kit's stricter antenna deck, capture-mode timing
and test patterns, as in release 1.1. The spare cells are not used by any
change yet, and the frozen check of sign-off against this base belongs to
the first metal-only change.
