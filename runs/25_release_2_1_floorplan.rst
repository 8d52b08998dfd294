..
   -----------------------------------------------------------------------------
   25_release_2_1_floorplan.rst    Floorplans of the square derivative compared
   -----------------------------------------------------------------------------

=============================
Run 25: Release 2.1 Floorplan
=============================

1. Outline
==========

The derivative koloa_thp_sq lays out the RTL of release 2.0 at 140 MHz in a
square die (Koloa-THP Specification, section 10.7). Its core of
1492.32 x 1489.32 um (3,109 sites by 394 rows) at (20.16, 22.68) um, in a
die of 1532.64 x 1534.68 um (2,352,112 um2), was derived once from the
1,375,070 um2 of cells and macros of release 2.0, which fill 61.87% of it,
and was frozen before the first run. The column of five pairs of release
2.0 is 1627.8 um tall and does not fit the core height of 1489.32 um, while
a column of four pairs, 1300.24 um, does. One pair therefore stands apart,
and two arrangements were laid out through global route to decide which
pair and where.

2. Arrangements
===============

Both arrangements keep a column of four pairs against the east edge of the
core at x 916.00 um, with each pair built as in release 2.0: the upper macro
R0, the lower MX, an 80 um channel between them and 10 um back-to-back gaps
under a placement blockage. They differ in the pair that stands apart, as
the table below gives.

================ ========================================== ===========================================
Arrangement      Column, from the south                     Pair apart
================ ========================================== ===========================================
north            input buffers, feedback, rotation bank 1,  estimate buffers on the north edge west of
                 rotation bank 0                            the column, x 309.52 um, lower macro at
                                                            y 1194.44 um, upper at 1393.22 um
west             feedback, rotation bank 1, rotation bank   input buffers against the west edge at the
                 0, estimate buffers                        south corner, x 20.16 um, channel opposite
                                                            the symbol pins
================ ========================================== ===========================================

The north arrangement keeps the column order of release 2.0 and puts the
estimate pair on the north edge, near the report pins that feed its writer.
The west arrangement tops the column with the estimate pair, under the
strip for the report FIFO and the estimate writer, and puts the input
buffers at the west edge where the symbol pins enter.

Each arrangement was built from synthesis through the clock tree and global
route with the same settings, in exploration runs of make grt-report at
four threads. No pin list existed yet, so flow/sq/pin_place.tcl placed the
pins against the macros of each arrangement, and the spare places were
generated for each arrangement from its macro list, with unit clusters at
guessed places. The tree then aimed at the slew limit itself. These runs
came before the committed pin list, unit places and tree aim, so they do
not rebuild from the committed code; section 4 gives the comparison rebuilt
from it. make grt-report prints the tree figures of the clock tree stage,
the router's congestion report and wire length, the worst path of each
endpoint sorted into path groups, and an estimate of congestion from the
route guides (flow/congestion_map.py).

3. Global route
===============

The table below gives the figures of both arrangements. Setup slack is that
of the worst endpoint of each group at the slow corner in func mode under
the 140 MHz flow constraints, on global-route parasitics. The guide estimate
counts the route guides on Metal2 to Metal5 against the tracks of each
gcell, and serves only to compare floorplans.

============================================= ========================= =========================
Figure                                        north                     west
============================================= ========================= =========================
wire length                                   3,266,221 um              3,077,220 um
usage of Metal2, usage of all layers          39.32%, 26.55%            37.16%, 24.62%
overflowing gcells (router)                   52, 50 of them on Metal2  2
tightest area, share of fillable (router)     99% at (849.6, 1036.8) um 90% at (475.2, 950.4) um
gcells at or over supply (guide estimate)     6.02%                     5.42%
largest demand over supply (guide estimate)   3.37                      2.35
worst setup, all groups                       +0.757 ns                 +0.981 ns
SRAM reads                                    +1.064 ns                 +1.268 ns
cancellation recurrence                       +0.903 ns                 +0.981 ns
engine CORDIC                                 +0.782 ns                 +1.003 ns
ifft_ready input                              +0.862 ns                 +1.232 ns
core_clk mean arrival (placement estimate)    1.941 ns                  1.879 ns
SRAM branch lead                              1.007 ns                  1.023 ns
hold buffers after tree repair                1,660 cells, 1.89%        1,412 cells, 1.59%
============================================= ========================= =========================

The estimate pair on the north edge ends 10 um short of the column, so the
pair and the top of the column form one group that turns a corner. The
tightest area of the north arrangement, at (849.6, 1036.8) um, lies below
that corner and just west of the column. The west arrangement has no such
corner. Its column ends 189 um below the north edge, no macro stands on the
north edge, and its tightest area stays at 90% of its tracks.

4. The comparison rerun on the committed code
=============================================

Both arrangements were built again through global route from the
committed code of release 2.1, that is with the tree aimed at 0.13 ns
(section 7), the committed pin list and spare places for the west
arrangement, and pins and spare places generated from the macro list for
the north one, with make grt-report at the default thread counts:

.. code-block:: text

   make PRODUCT=koloa_thp_sq grt-report
   python3 flow/sq/spare_grid.py --macro-lef <SRAM LEF> \
     --macro-places flow/sq/macro_places_north.csv --csv <folder>/spare_places_north.csv
   make PRODUCT=koloa_thp_sq MACRO_PLACES=flow/sq/macro_places_north.csv PIN_PLACES= \
     SPARE_PLACES=<folder>/spare_places_north.csv grt-report

The congestion estimates of the two runs are runs/congestion_north.png and
runs/congestion_west.png, which flow/congestion_map.py drew (black under
half of the supply, then blue, green, yellow and red at the full supply;
macros grey). The table below gives the figures of these runs.

============================================= ========================= =========================
Figure                                        north                     west
============================================= ========================= =========================
wire length                                   3,260,264 um              3,063,696 um
usage of Metal2, usage of all layers          39.33%, 26.39%            37.27%, 24.42%
overflowing gcells (router)                   84, 65 of them on Metal2  2
tightest area, share of fillable (router)     95% at (892.8, 1209.6) um 90% at (878.4, 864.0) um
gcells at or over supply (guide estimate)     5.98%                     5.50%
largest demand over supply (guide estimate)   3.53                      2.43
worst setup, all groups                       +0.929 ns                 +0.843 ns
SRAM reads                                    +1.164 ns                 +1.178 ns
cancellation recurrence                       +1.150 ns                 +0.843 ns
engine CORDIC                                 +0.947 ns                 +0.882 ns
CMAC ring                                     +1.146 ns                 +0.945 ns
ifft_ready input                              +1.232 ns                 +1.115 ns
core_clk mean arrival (placement estimate)    2.000 ns                  1.855 ns
SRAM branch lead                              1.064 ns                  0.979 ns
hold buffers after tree repair                1,337 cells, 1.52%        1,720 cells, 1.96%
============================================= ========================= =========================

With the aimed tree the setup figures turned. The north arrangement now
keeps more slack at global route in most groups, by 0.31 ns in the
cancellation recurrence, and needs fewer hold buffers, while the west one
still routes with 2 overflowing gcells against 84, 6% less wire and a
tightest area of 90% against 95%. Both meet the bar of +0.5 ns with over
0.3 ns to spare at global route.

5. Choice
=========

The west arrangement was chosen on the exploration runs of section 3, where
it led in every figure, and it was kept after the rerun of section 4. Its
advantage in routing held in both runs: 2 overflowing gcells against 52
and 84, about 6% less wire and no corner of macros beside the top of the
column. Its advantage in setup slack did not hold once the tree was aimed
under the slew limit, and at global route it keeps less slack than the
north arrangement in the rerun, +0.843 against +0.929 ns. Its final layout
still meets the bar with +0.857 ns (run record Release 2.1 Sign-Off). It
also follows the data flow most directly: the symbol path enters the
input-buffer channel from the pins, and the estimate pair stands under the
strip where the report stream is written into it, with the engine at the
west end of its channel. The north arrangement was not routed in detail,
so whether its setup lead would hold to the final layout, and at what cost
in detailed routing, is not known.

The pins of the chosen floorplan were then written once into
flow/sq/pin_places.csv by flow/pin_list.py from its first placement, where
flow/sq/pin_place.tcl had placed them against the macros. The medians of
the control units in that placement set the places of the four unit
clusters (flow/sq/spare_grid.py).

6. First routed layout
======================

The chosen floorplan was built through detailed route and the layout ECO,
with the pins from the committed list. Lines from its reports:

.. code-block:: text

   Design area 1552258 um^2 70% utilization.
   [INFO DRT-0199]   Number of violations = 0.
   eco_figure routed setup 0.626 hold 0.015 ns
   [INFO FLW-0965] Upsized 8 clock tree buffers for slew: ...
   Total wire length = 2222532 um.
   Total number of vias = 354396.
   clock_figure sram_lead         1.027 ns
   clock_figure hold_buffers      1913 cells  18144 um2  2.15 % of cell area
   worst       0.142 ns against 0.150 ns at clkbuf_leaf_270_clk/A
     0 of 1407 pairs over the limit

The router counts 1,552,258 um2 of cells and macros, 69.8% of the core,
under the final ceiling of 73%. The flow's own figure on the routed and
extracted layout before the ECO was +0.626 ns of setup and +0.015 ns of
hold, against its aim of 0.55 ns. The table below gives the figures of the
first routed layout against the final layout of release 2.0 (run record
Release 2.0 Sign-Off).

===================================== ======================== ===============================
Figure                                Release 2.0, final       koloa_thp_sq, first routed
===================================== ======================== ===============================
wire, vias                            2,269 mm, 364,745        2,223 mm, 354,396
router violations                     0                        0
SRAM branch lead, slow corner         1.036 ns                 1.015 to 1.038 ns, mean 1.027
hold buffers, share of cell area      2.27%                    2.15%, 1,913 cells, 18,144 um2
clock-path slew, slow, typ, fast      0.144, 0.098, 0.083 ns   0.142, 0.094, 0.078 ns
AXI against core skew, slow corner    -0.052 to 0.068 ns       -0.059 to 0.068 ns
AXI against core skew, fast corner    not listed               -0.035 to 0.060 ns
pairs over 0.143 ns                   0 of 1,407               0 of 1,407
farthest cell from a spare cluster    197.4 um                 197.3 um
open spare outputs reachable          671 of 671               671 of 671
scan shift through eight chains       2,126 edges              2,140 edges
outputs known after reset             21 of 21                 21 of 21
===================================== ======================== ===============================

The SRAM leads of both layouts come from make clock-figures on the routed
and extracted layout (release 2.0's own figure in the run record Release 2.0
Sign-Off, 0.959 ns, is the mean on sign-off's parasitics). The input
buffers, 300 um west of the column, lead by 1.015 ns and the estimate
buffers at the top of the column by 1.038 ns. Clock-path slew is worst on a
leaf buffer of the core tree, 0.008 ns under the limit at the slow corner in
both modes, after the ECO upsized 8 tree buffers whose nets ended near it.
The core chains hold 1,023 to 1,038 flops each, and the rpt_clk and axi_clk
chains 272 and 142.

7. Tree aimed under the slew limit
==================================

A whole sign-off run of the first routed layout (koloa_thp_sq.toml, without
--record) passed every check but the record, for which runs/signoff.csv had
no row yet. Its power of 40.909 mW left 0.091 mW under the bar of 41.0 mW,
and its tree of 1,584 buffers clocked the core registers from 1,114 leaves
of 5.56 registers. The worst clock-path slew, 0.142 ns at the slow corner,
left 8 ps under the limit, although the denser leaves of the square call
for a tree whose targets carry margin (Koloa-THP Specification, section
10.7).

The register tree of the derivative was then aimed at 0.13 ns, 0.02 ns under
the limit (CTS_SLEW_AIM in flow/products/koloa_thp_sq.mk, passed to the tree
builder as its slew aim; release 2.0 leaves it unset). Nothing else
changed. The table below gives the figures of sign-off's power and slack
checks and of make check-clock-slew for both layouts, built at the default
thread counts.

===================================== ======================== ========================
Figure                                tree aimed at the limit  tree aimed at 0.13 ns
===================================== ======================== ========================
tree buffers, core leaves             1,584, 1,114 of 5.56     1,465, 997 of 6.21
workload power at typical             40.909 mW                40.665 mW
setup, slow corner, func              +0.627 ns                +0.857 ns
hold, fast corner                     +0.067 ns                +0.055 ns
clock-path slew, slow corner          0.142 ns, leaf buffer    0.143 ns, first buffer
                                                               behind a clock gate
===================================== ======================== ========================

The aimed tree uses more buffers of drive 2 and fewer of drives 8 and 16,
and the leaves hold more registers, so the clock network draws less. The
register clock pins read at most 0.124 ns at the slow corner, but the worst
slew, 0.143 ns, stands at a clock gate and at the first buffer behind one,
whose nets the aim does not reach, so that 7 ps stay under the limit there.
The aimed tree was kept and its layout became the final one (run record
Release 2.1 Sign-Off).

8. Not checked
==============

The first routed layout was signed off once without --record (section 7),
and its extra DRC rules were not run. The north arrangement was not routed
in detail or extracted, and no third arrangement was laid out. The slacks of
the comparison rest on global-route parasitics and the tree figures on the
placement estimate. The guide estimate of congestion is not the router's own
map. The spare places of the exploration runs were generated for them and
are not committed.
