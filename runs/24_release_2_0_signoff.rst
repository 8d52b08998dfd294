..
   -----------------------------------------------------------------------------
   24_release_2_0_signoff.rst    Whole sign-off of release 2.0 at both grades
   -----------------------------------------------------------------------------

==============================
Run 24: Release 2.0 Sign-Off
==============================

1. Run
======

Release 2.0 is one layout judged at two speed grades. The record run and the
release run were made as follows:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record        work tree at c320dbf's code
   git clone <repository> clone && cd clone  commit 1785648
   make signoff SIGNOFF_ARGS=--release       the locked limits beside the clone

Each make signoff built the block from RTL to GDS against the 160 MHz
constraints, wrote and read back the hand-off views of both grades, ran a
whole sign-off of koloa_thp (140 MHz) with every own check, and a whole
sign-off of koloa_thp_160 (160 MHz) with the own checks that follow the
clock (check-clock-skew, closure-paths and grade-paths at GRADE=160). The
two commits between the record and the release change a comment of the
layout settings and add make lef-same. The release run built a final DEF
byte for byte equal to the record run's (MD5 6da5d5f4...), and its record
check compared every recorded figure with runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks of the 160 MHz configuration in the release run, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    8 of 8 items passed, 163 s
   PASS  routing      6 of 6 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  placement    3 of 3 items passed, 253 s
   PASS  corners      17 of 17 items passed, 253 s
   PASS  slack        42 of 42 items passed, 253 s
   PASS  lvs          10 of 10 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  antenna      1 of 1 items passed, 377 s
   PASS  rtl          6 of 6 items passed, 455 s
   PASS  coverage     3 of 3 items passed, 456 s
   PASS  drc          3 of 3 items passed, 469 s
   PASS  macros       7 of 7 items passed, 469 s
   PASS  bench        17 of 17 items passed, 481 s
   PASS  constrained  19 of 19 items passed, 506 s
   PASS  clocks       22 of 22 items passed, 506 s
   PASS  exceptions   3 of 3 items passed, 507 s
   PASS  sdc          22 of 22 items passed, 507 s
   PASS  power        5 of 5 items passed, 597 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

The release run took 52 minutes at four layout threads, of which each whole
sign-off took about 14 minutes. Every own check passed in it: scan shift,
outputs after reset, hold buffers, clock skew, clock-path slew, final
floorplan, approved cells, spare cells, LEF, closure paths and path groups
at 140 MHz, and clock skew, closure paths and path groups at 160 MHz.

The kit's extra DRC rules ran once on the same final layout, in a drc run of
their own beside the record run (signoff/koloa_thp_extra_drc.toml, --only
drc, --out build/signoff/drc_extra_20): the front, back and extra decks,
with 41, 540 and 272 rule categories in their reports, found no marker in
1,880 s. make own-checks-fails passed on the record run's layout, the nine
broken hand-off views, a spare output covered by a foreign wire and a LEF
pin moved by 0.01 um among its cases.

2. Figures
==========

The table gives the figures of the release run at both grades.

===================================== ==================== ==================== ==================
Figure                                140 MHz              160 MHz              Bar
===================================== ==================== ==================== ==================
setup, slow corner, func, 5% OCV      +1.176 ns            +0.284 ns            +0.5 / +0.10 ns
setup, typical and fast, func         +2.185, +2.693 ns    +1.293, +1.801 ns
hold, fast corner, func and shift     +0.031 ns            +0.031 ns            0
workload power at typical             40.771 mW            46.202 mW            41.0 / 46.9 mW
clock network power                   9.586 mW             10.837 mW
sequential, combinational, macros     22.07, 7.99, 1.13 mW 24.99, 9.09, 1.29 mW
cycles a vector, cycles a set         8, 37,066            8, 37,066            8, 37,066
AXI against core register skew        -0.052 to 0.068 ns   same pairs           0.143 / 0.125 ns
static IR drop                        0.577 mV (0.048%)    same layout          3%
===================================== ==================== ==================== ==================

Layout figures, the same for both grades: 39,118 logic cells (release 1.2:
37,807), 40,923 synthesized cells, 6,599 registers, cell area 862,573 um2,
die 2,791,215 um2, starting utilization 51.93% and 59.33% placed, wire
2,269 mm with 364,745 vias, no router violation; hold buffers 2.27% of the
cell area; clock-path slew at worst 0.144, 0.098 and 0.083 ns at the slow,
typical and fast corners; 2,126 edges shifted through eight chains; 21 of
21 outputs known after reset; every cell on the approved list.

3. Path groups
==============

make grade-paths on the final layout at 6.25 ns, slow corner, func mode,
against the layout of release 1.2 (run record Release 1.2 Layout at
160 MHz):

======================================= ========= =========== ===========
Group                                   Endpoints Release 1.2 Release 2.0
======================================= ========= =========== ===========
SRAM reads                              480       -0.067      +0.284
engine division and partial products    161       +0.139      +0.417
engine CORDIC                           1,566     +0.056      +0.411
engine other                            1,458     -0.031      +0.557
cancellation recurrence                 422       -0.023      +0.475
CMAC ring                               644       +0.109      +0.376
ifft_ready input                        393       +0.200      +0.405
AXI inputs                              53        +3.080      +3.045
AXI outputs                             37        +3.491      +3.472
crossing axi_clk to core_clk            125       +1.292      +1.255
crossing core_clk to axi_clk            37        +2.740      +2.984
other core registers                    906       +0.342      +0.964
all                                     14,834    -0.067      +0.284
======================================= ========= =========== ===========

No endpoint lies below the room of +0.10 ns. The worst path is the read of
an SRAM into its capture register, which the early SRAM branch sets (lead
0.959 ns at the slow corner). At the fast corner every group meets hold in
both modes, +0.030 ns at worst, and the paths from axi_clk to core_clk keep
+0.112 ns.

4. Clock tree
=============

The tree of release 2.0 has 1,183 buffers and 85 clock gates (make
clock-gates, scripts/clock_tree.py on the final netlist):

======================== ============= ============= =============
Cells                    Release 1.0   Release 1.2   Release 2.0
======================== ============= ============= =============
tree buffers             1,070         1,439         1,183
leaves of the core clock                1,053         857
registers a leaf                        5.9           7.2
cells from port to pin                  5 to 10       5 to 11
======================== ============= ============= =============

The core clock reaches its registers 1.81 to 1.97 ns after the port at the
slow corner in the flow's estimate (mean 1.89 ns), the SRAM branch 0.93 ns,
the AXI registers 1.90 ns and the report registers 0.53 ns. Release 1.0 had
no clock gates, and its leaves were set by the fanout limit of 8. The
gates of release 1.1 split the registers into groups that need leaves of
their own, and release 1.2 added 51 spare flip-flops all over the die on
the ungated root. The denser placement of release 2.0 gives leaves of more
registers, so the tree has 256 fewer buffers than release 1.2's, 113 more
than release 1.0's.

5. Not checked
==============

The own checks that do not follow the clock ran at 140 MHz only, on the
one layout. The power margin at 140 MHz is 0.23 mW (README, open items).
