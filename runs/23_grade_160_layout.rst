..
   -----------------------------------------------------------------------------
   23_grade_160_layout.rst    Release 1.2 timed at 160 MHz, layouts against it
   -----------------------------------------------------------------------------

=============================================
Run 23: Release 1.2 Layout at 160 MHz
=============================================

1. Measurement
==============

The final layout of release 1.2 (commit 0b91d75, DEF MD5 f7a8e047...) was
timed under the constraints of the 160 MHz grade with sign-off's own
parasitics of that layout, before any RTL work was planned. make
grade-paths wrote the worst path of every endpoint at the slow corner in
func mode with 5% OCV, and at the fast corner in func and shift mode, and
sorted them into the path groups of the Koloa-THP Specification, section
7.4:

.. code-block:: text

   make grade-paths GRADE=160 GRADE_PATHS_DEF=<release 1.2>/6_final.def \
     SIGNOFF_FULL=<release 1.2 sign-off folder>

The same layout was timed at 140 MHz for comparison. The table gives every
group with its endpoint count, worst setup slack at both periods and the
endpoints below 0 and below the +0.10 ns room at 6.25 ns.

======================================= ========= ========== ========== ======= ==========
Group                                   Endpoints 7.142 ns   6.25 ns    Below 0 Below
                                                                                +0.10 ns
======================================= ========= ========== ========== ======= ==========
ifft_ready input                        393       +1.092     +0.200     0       0
AXI inputs                              53        +4.945     +3.080     0       0
AXI outputs                             37        +5.276     +3.491     0       0
other inputs                            89        +1.999     +1.107     0       0
other outputs                           140       +1.851     +0.959     0       0
crossing axi_clk to core_clk            141       +2.184     +1.292     0       0
crossing core_clk to axi_clk            37        +3.632     +2.740     0       0
crossing rpt_clk to core_clk            34        +5.298     +4.405     0       0
crossing core_clk to rpt_clk            7         +6.291     +5.399     0       0
reset recovery and removal              812       +1.681     +0.789     0       0
scan data and enable pins               6,589     +4.214     +3.322     0       0
SRAM reads                              480       +0.825     -0.067     1       1
SRAM address and write data             590       +3.903     +3.011     0       0
engine division and partial products    161       +1.031     +0.139     0       0
engine CORDIC                           1,566     +0.948     +0.056     0       5
engine other                            1,458     +0.861     -0.031     1       2
cancellation recurrence                 422       +0.869     -0.023     1       1
CMAC ring                               644       +1.001     +0.109     0       0
AXI domain                              51        +12.140    +10.356    0       0
report domain                           236       +4.388     +4.388     0       0
other core registers                    888       +1.234     +0.342     0       0
all                                     14,828    +0.825     -0.067     3       9
======================================= ========= ========== ========== ======= ==========

The worst endpoints at 6.25 ns:

.. code-block:: text

   SRAM reads: -0.067 u_fbb.u_macro/A_DOUT[21] -> u_fbb.rd_data[21]$_DFFE_PP_/D
   engine other: -0.031 u_factor.word[1]$_DFFE_PP0P_/Q -> u_factor.rot1_wr_data[45]$_DFF_P_/D
   cancellation recurrence: -0.023 u_cancel.two_q[1]$_DFF_P_/Q -> u_cancel.sum_re_q[18]$_DFF_P_/D
   engine CORDIC: 0.056 u_factor.u_cordic.y[275]$_DFF_P_/Q -> u_factor.u_cordic.x[298]$_DFF_P_/D
   CMAC ring: 0.109 u_rotate.g_cmac[0].u_cmac.sum_re_q[2]$_DFF_P_/Q -> ...ring_re[0][30]$_DFFE_PP_/D
   ifft_ready input: 0.200 ifft_ready -> u_out.ifft_data[35]$_DFFE_PP0P_/D

Hold at the fast corner was met in every group at 6.25 ns, +0.022 ns at
worst (scan_in[1] into a scan input of the engine) in both modes; the paths
between core_clk and axi_clk kept +0.130 ns and more. The AXI inputs and
outputs have the 12.5 - 7.9 - 0.42 = 4.18 ns inside the block and use about
1.1 ns of it.

2. Decision
===========

Every failing group lies within 0.07 ns of zero, on a layout that was built
with no cause to make these paths faster than 6.59 ns (7.142 ns less the
margin of 0.55 ns). None of them can take a cycle: the read data of a macro
is due in cycle 2 of the slot, the cancellation step is two cycles and the
rotation words are written in the cycles that SET_CYCLES counts. The RTL
was therefore left as it was, apart from the fold of rev2's function, and
the new layout was built against 6.25 ns: synthesis and every repair read
the 160 MHz constraints, and setup repair after the tree and in the ECO aims
at 0.15 ns (the +0.10 ns room and 0.05 ns for extraction). No register was
moved across a clock gate or a scan boundary.

3. First layout
===============

Built as above at a placement density of 0.60, the first layout met timing
in sign-off (--only slack, clocks, electrical, power, sdc, constrained,
exceptions, out build/signoff/q1 and q1_160) but not power:

================================== ============ ============ ===========
Figure                             140 MHz      160 MHz      Release 1.2
================================== ============ ============ ===========
setup, slow corner, func           +1.160 ns    +0.268 ns    +0.825 ns
hold, fast corner                  +0.074 ns    +0.074 ns    +0.022 ns
workload power at typical          41.484 mW    47.038 mW    40.595 mW
bar                                41.0 mW      46.9 mW      41.0 mW
clock network power                10.239 mW    11.605 mW    9.309 mW
================================== ============ ============ ===========

The instance power of the two layouts at 140 MHz put the difference in the
clock tree: tree buffers 9.92 mW against 9.01 mW, logic 7.41 against 7.17,
repair buffers 0.76 against 1.02, flip-flops 22.04 against 22.03. The new
tree had fewer buffers (1,328 against 1,428) but larger ones: 339 buf_8
against 187, and 280 buf_2 against 684. Its leaves drove 6.66 registers
over 83.0 um on average, against 5.93 over 74.8 um.

The tree stage was run again alone on saved placements, with the clock
power of each tree estimated at typical from placement parasitics (report
power, default activity; a relative figure only):

============================================== ========= ============
Placement and tree settings                    Buffers   Clock, est.
============================================== ========= ============
release 1.2 placement, 140 MHz constraints     1,428     12.2 mW
release 1.2 placement, 160 MHz constraints     1,428     12.2 mW
new placement, as built                        1,328     13.9 mW
new placement, tree without timing             1,446     13.4 mW
new placement, clusters of 6 registers         1,620     13.4 mW
new placement, clusters of 7 registers         1,560     13.4 mW
new placement, cluster diameter 50 um          2,146     14.1 mW
============================================== ========= ============

On release 1.2's placement the constraints of either grade gave the same
tree, byte for byte in its buffer counts, so the grade's constraints do not
set the tree. On the new placement no tree setting came near 12.2 mW. The
cause lies in the placement of the netlist synthesized against 6.25 ns
(40,933 cells against 40,155), whose registers the placer spread at a
density of 0.60.

4. Placement density
====================

Two denser placements were built through the ECO in scratch folders and
timed and powered by sign-off (--only power, slack) at 140 MHz:

=============== ============= ========= =========== =========== ===========
Density         Tree buffers  Leaves    Power       Clock       Setup at
                                                                140 MHz
=============== ============= ========= =========== =========== ===========
0.60 (first)    1,328         1,002     41.484 mW   10.239 mW   +1.160 ns
0.65            1,170         917       40.778 mW   9.577 mW    +1.181 ns
0.70            1,564         1,217     41.041 mW   9.765 mW    +1.179 ns
=============== ============= ========= =========== =========== ===========

The tree does not follow the density in one direction: at 0.70 the builder
made smaller leaves (5.46 registers, 66.6 um) and many more of them. The
density of 0.65 gave the smallest tree and the lowest power, and was taken
into flow/config.mk; only these two values were tried, so it is the better
of two, not an optimum. With the reachable-output sites of the spare cells
added to the routing (flow/spare_access.tcl), the layout that the record
and release runs rebuild read, in sign-off (--only power, slack, clocks,
out build/signoff/q2 and q2_160):

================================== ============ ============
Figure                             140 MHz      160 MHz
================================== ============ ============
setup, slow corner, func           +1.176 ns    +0.284 ns
hold, fast corner                  +0.031 ns    +0.031 ns
workload power at typical          40.771 mW    46.202 mW
================================== ============ ============

The power at 140 MHz keeps 0.23 mW under its bar. The trees of two layouts
that differ in small ways have moved clock power by up to 0.9 mW in this
run and in the run record Spare Cells and Revision Ties, so a later layout
change can take it over the bar.

5. Spare outputs
================

make spare-cells now checks that the router can reach each open output of
a spare cell or revision tie on a Metal2 track over its pin. On release
1.2's layout it finds 39 of 671 outputs blocked, rev_lo_0 under net11193's
Metal2 among them (the case that release 1.3 met), and on the first layout
of this run 27. The flow now lays a Metal2 obstruction over one via site
of every open output before global routing and takes it off after the
ECO's detailed routing, and the layout above has 671 of 671 reachable.

6. Not checked here
===================

The density and tree figures above are from single runs of each setting at
four threads. The tree stage estimates in section 3 use placement
parasitics and default activity, and only rank the trees.
