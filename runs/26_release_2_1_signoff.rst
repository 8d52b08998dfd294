..
   -----------------------------------------------------------------------------
   26_release_2_1_signoff.rst    Whole sign-off of the derivative, release 2.1
   -----------------------------------------------------------------------------

==============================
Run 26: Release 2.1 Sign-Off
==============================

1. Run
======

Release 2.1 adds the square derivative koloa_thp_sq (Koloa-THP
Specification, section 10.7) and leaves release 2.0 as it is. The record
run and the release run were made as follows:

.. code-block:: text

   signoff run signoff/koloa_thp_sq.toml --record   layout of c043026's code
   git clone <repository> clone && cd clone        commit 2db1f12
   make release-2-1                                 the locked limits beside the clone

The record run judged the derivative's layout built from the code of
c043026, the commit that aimed its tree at 0.13 ns (run record Release 2.1
Floorplan), and wrote the figures of koloa_thp_sq into runs/signoff.csv.
The commits after it rename the derivative's hand-off views, add their
read-back by name and size and the derivative's LEF reference, and change
no layout step.

make release-2-1 ran make PRODUCT=koloa_thp_sq signoff with
SIGNOFF_ARGS=--release: the derivative from RTL to GDS against 140 MHz,
its hand-off views written, renamed and read back, a whole sign-off run of
koloa_thp_sq with the release bars, and every own check. It then ran make
release-2-0-same: release 2.0 from RTL to its hand-off views in its own
folder, its final DEF held to the MD5 of release 2.0's release run and its
LEF to release 1.2's.
The release run took 38 minutes at the default thread counts and exited
with status 0. The verdict of its sign-off run, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  macros       7 of 7 items passed, 263 s
   PASS  crossings    8 of 8 items passed, 287 s
   PASS  parasitics   3 of 3 items passed, 291 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        42 of 42 items passed, 292 s
   PASS  corners      17 of 17 items passed, 292 s
   PASS  drc          3 of 3 items passed, 452 s
   PASS  routing      6 of 6 items passed, 561 s
   PASS  equiv        6 of 6 items passed, 605 s
   PASS  bench        17 of 17 items passed, 608 s
   PASS  coverage     3 of 3 items passed, 642 s
   PASS  power        5 of 5 items passed, 660 s
   PASS  rtl          6 of 6 items passed, 661 s
   PASS  constrained  19 of 19 items passed, 662 s
   PASS  clocks       22 of 22 items passed, 662 s
   PASS  exceptions   3 of 3 items passed, 663 s
   PASS  sdc          22 of 22 items passed, 663 s
   PASS  ir           2 of 2 items passed, 717 s
   PASS  lvs          10 of 10 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 1029 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS koloa_thp_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

2. Figures
==========

The table below gives the figures of the release run for the derivative
against those of release 2.0 at 140 MHz (run record Release 2.0 Sign-Off).
The release run's final DEF of the derivative is byte for byte that of the
record run (MD5 cfed14f6...), and every figure equals the record's.

===================================== ========================= =========================
Figure                                koloa_thp_sq              koloa_thp at 140 MHz
===================================== ========================= =========================
die                                   1532.64 x 1534.68 um      1320.96 x 2113.02 um
die area (goal at most 2,352,200)     2,352,112 um2             2,791,215 um2
starting and final utilization        61.70%, 69.61%            51.93%, 59.33%
logic cells, synthesized against      37,838, 7.142 ns          39,118, 6.25 ns
cell area                             838,567 um2               862,573 um2
setup, slow corner, func              +0.857 ns                 +1.176 ns
hold, fast corner, func and shift     +0.055 ns                 +0.031 ns
workload power at typical             40.665 mW                 40.771 mW
internal, switching                   29.184, 11.468 mW         29.602, 11.157 mW
clock network                         9.414 mW                  9.586 mW
wire capacitance, typical             326.7 pF                  318.3 pF
wire, vias                            2,239 mm, 353,488         2,269 mm, 364,745
static IR drop, worst rail            0.705 mV                  0.577 mV
DRC, LVS, router violations           0, clean, 0               0, clean, 0
===================================== ========================= =========================

The derivative draws 0.106 mW less than release 2.0 and keeps 0.335 mW
under the bar. Synthesis and repair against 140 MHz, with the 0.55 ns
margin of the grade's own bar, left 2.8% less cell area than release 2.0's
build against 160 MHz, and internal power fell by 0.42 mW. The tree of
more but smaller buffers draws 0.17 mW less in the clock network. The
square's wires are 1.3% shorter in all, but 2.7% more wire capacitance at
the typical corner, more of it on Metal3, adds 0.31 mW of switching power.

3. Path groups
==============

make grade-paths sorts the worst path of every endpoint into the path
groups of the Specification, section 7.4, on sign-off's parasitics. Every
group meets setup at the slow corner with at least the bar of +0.5 ns, and
hold at the fast corner in both modes.

.. code-block:: text

   140 MHz grade, func mode, slow_1p08V_125C, max delay
   group                                    endpoints  worst ns    < 0 < 0.50
   ifft_ready input                               393     1.144      0      0
   crossing axi_clk to core_clk                   151     1.320      0      0
   SRAM reads                                     480     0.857      0      0
   engine division and partial products           161     0.938      0      0
   engine CORDIC                                 1566     0.903      0      0
   engine other                                  1458     0.927      0      0
   cancellation recurrence                        422     0.948      0      0
   CMAC ring                                      644     0.967      0      0
   other core registers                           880     1.227      0      0
   all                                          14834     0.857      0      0

   140 MHz grade, func mode, fast_1p32V_m40C, min delay
   scan data and enable pins                     6591     0.068      0      0
   SRAM address and write data                    590     0.055      0      0
   all                                          14790     0.055      0      0

The worst setup path is an SRAM read into its capture register, as in
release 2.0, where it stood at +1.176 ns. Hold is tightest on the SRAM
address and write data, which the early SRAM branch sets (lead 0.976 to
1.002 ns at the slow corner, make clock-figures).

4. Clock tree
=============

make clock-gates counts the tree cells of the final netlist by kind. The
table below gives them against release 2.0's.

=========================== ================== =================
Tree cells                  koloa_thp_sq       koloa_thp (2.0)
=========================== ================== =================
clock gates                 85                 85
leaves, core clock          426                309
leaves below a gate         594                566
upper buffers, core clock   182                69
upper buffers below a gate  171                153
axi_clk, rpt_clk buffers    24, 45             22, 40
SRAM branch, delay chains   13, 10             12, 12
tree buffers                1,465              1,183
drive 2/4/8/16 (builder)    771/427/223/33     131/728/265/46
clk leaves, registers each  997, 6.21          857, 7.23
levels from the clock port  5 to 11            5 to 11
core clock latency, slow    1.702 ns           1.696 ns
=========================== ================== =================

The derivative's tree has 282 more buffers, most of them on the ungated
core registers: 117 more leaves and 113 more upper buffers. Aimed at a slew
of 0.13 ns instead of the limit, the builder keeps smaller leaves, of 6.2
registers instead of 7.2, and drives them mostly with drive-2 buffers, so
that the tree as a whole draws less. The AXI tree meets the core registers
it exchanges data with at -0.044 to 0.049 ns at the slow corner, 0 of 1,407
pairs over 0.143 ns (make check-clock-skew). The worst clock-path slew is
0.143 ns at the slow corner, at a clock gate and the first buffer behind
one; the register clock pins read at most 0.124 ns.

5. Congestion and floorplan
===========================

The router reports 0 violations on 2,239 mm of wire. Cells and macros fill
69.61% of the core in the final layout, under the derivative's ceiling of
73% (make check-final-floorplan). The global route of the chosen floorplan
left 2 overflowing gcells and used at most 90% of the tracks that detailed
routing can fill (run record Release 2.1 Floorplan). The spare clusters
reach every standard cell within 196.8 um, the revision ties read 0x02 and
671 of the 671 open outputs can be reached (make spare-cells).

6. Release 2.0 rebuilt
======================

make release-2-0-same built release 2.0 in the same clone, in its own
folder, from synthesis against 160 MHz to its hand-off views, beside the
derivative's layout. Lines of the release log:

.. code-block:: text

   check_views: PASS, 0 failures
   pin_order: PASS, 339 pins against 4. Pin Order of the integration notes, 0 failures
   lef_same: 341 and 341 pins, 0 differences, 2115 antenna statements left out
   lef_same: PASS
   .../build/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK

Its final DEF is byte for byte that of release 2.0's release run (MD5
6da5d5f4...), and its LEF equals release 1.2's PIN by PIN. The layout of
release 2.0 did not move, so its sign-off of run record Release 2.0
Sign-Off stands and it was not signed off again. Its views were read back
with the new checks of the cell name and size, which it passes. The
derivative's own LEF equals its reference PIN by PIN, its 1,768 antenna
statements aside, and its views were read back under the name
koloa_thp_sq (check_views: PASS, and pin_order: PASS against section 12.1
of the Integration Notes).

7. Extra DRC rules
==================

The kit's extra DRC rules ran once on the derivative's final layout of the
record run, with their own --out (signoff/koloa_thp_sq_extra_drc.toml,
--only drc): 862 rules, 0 markers, 797 s. The release run leaves them out,
as at a release of a block over 10,000 cells. Its GDS differs from the
record run's in 848 bytes of the date stamps of its records, and KLayout's
layout comparison found the cells and shapes of the two equal.

8. Not checked
==============

Metal fill and the kit's density rules were not run, as for release 2.0.
The derivative was signed off at 140 MHz only; no run timed it at 160 MHz.
Its own checks that read sign-off's parasitics (closure-paths and
grade-paths) ran on the release run's own parasitics. The north
arrangement of the run record Release 2.1 Floorplan was not routed in
detail. The derivative's pin list has not yet served a moved macro. CI runs
the derivative only through global placement.
