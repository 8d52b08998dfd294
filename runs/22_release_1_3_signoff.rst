..
   -----------------------------------------------------------------------------
   22_release_1_3_signoff.rst    Whole sign-off of release 1.3 from a clean
   checkout
   -----------------------------------------------------------------------------

==============================
Run 22: Release 1.3 Sign-Off
==============================

1. Run
======

A fresh clone of commit 0b91d75 was built in an empty build folder with
``make signoff SIGNOFF_ARGS=--release``, at the default thread counts
(THREADS = 6, LAYOUT_THREADS = 4). The run rebuilt the base from synthesis
to GDS, signed it off with its own checks, then applied rev2 to the base's
final layout and signed that off with its own checks. It took 42
minutes. runs/signoff.csv had been renewed for both configurations from a
passing whole run with --record of the same code (commit 0b91d75), and both
record checks pass.

The base's final DEF is byte for byte that of release 1.2 (run record
Release 1.2 Sign-Off): both have the MD5 sum f7a8e0471e3b77cd8a0f906e75b4001b. The rev2 final DEF is byte for byte that
of the record run: 045a1105ded2603e6b112340c5d9d95e.

2. Sign-off of the base
=======================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          10 of 10 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for
   PASS  record       17 of 17 items passed
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

3. Sign-off of rev2
===================

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      17 of 17 items passed
   PASS  slack        42 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for
   PASS  record       17 of 17 items passed
   SIGNOFF PASS koloa_thp_rev2: 31 passed; not applicable: rebuilt, levels, faults

The frozen check compares the rev2 layout with the base's final DEF as this
run rebuilt it. Its figures, with the goals of the configuration:

============== ======= =======
Figure         Value   Goal
============== ======= =======
cells_added    0       0
cells_removed  0       0
cells_moved    0       0
cells_resized  0       0
nets_rerouted  25      52
============== ======= =======

Every item of keep (ports, pins, pin order, outline, placement, base
layers, clock tree) and of layers (Metal5, Via4, TopVia1, TopMetal1,
TopVia2, TopMetal2) shows 0 changes, so rev2 changes Metal1 to Metal4 and
Via1 to Via3 alone. The change alters the pins of 26 nets; 25 of them have
new or trimmed wiring (the open net of rev_lo_1 takes a driver and no
wire). No clock net is among them. The release run leaves the kit's extra
DRC rules out. They were run once on the rev2 layout in a drc run of their
own (signoff/koloa_thp_rev2_extra_drc.toml, --only drc): 862 rules, no
marker, 2,032 s beside other runs; the whole run with --record ran the same
rules with no marker.

4. Own checks
=============

Every own check passed in the release clone on both layouts. The table
gives their results; the base's are those of release 1.2.

=========================== ============================ ============================
Check                       Base                         rev2
=========================== ============================ ============================
scan shift                  2,126 edges, 0 of 8 chains   2,126 edges, 0 of 8 chains
                            failed                       failed
outputs after reset         0 of 21 unknown (RTL and     0 of 21 unknown (patched RTL
                            netlist)                     and rev2 netlist)
hold buffers                2.46% of cell area           2.46% of cell area
AXI/core skew, slow         1,389 pairs, -0.071 to       1,407 pairs, -0.071 to
                            0.054 ns                     0.053 ns
AXI/core skew, fast         1,389 pairs, -0.029 to       1,407 pairs, -0.029 to
                            0.041 ns                     0.041 ns
clock-path slew             0.141 / 0.109 / 0.090 ns     0.141 / 0.109 / 0.090 ns
final floorplan             pass                         pass
approved cells              pass                         pass
spare cells                 revision 0x01, pass          12 used, revision 0x02, pass
hand-off read-back          pass                         pass, LEF equal PIN by PIN
=========================== ============================ ============================

5. Spares used
==============

The spare report of the rev2 layout lists the 12 cells that rev2 uses
(eco/rev2/used_spares.txt) and checks every other spare as in release 1.2:

.. code-block:: text

   cluster    cell          kind              pin     net                                  connects
   spare_c47  spare_and2    sg13g2_and2_1     A       _03435_                              from _36836_ X
                                              B       net15656                             from hold16304 X
                                              X       _33518_                              to spare_o21ai A1
   spare_c47  spare_inv_0   sg13g2_inv_2      A       spare_set.spare_c47.spare_dff_scan_q from spare_dff Q
                                              Y       _33536_                              to spare_o21ai A2
   spare_c47  spare_o21ai   sg13g2_o21ai_1    B1      net11891                             from rebuffer11903 Y
                                              A1      _33518_                              from spare_and2 X
                                              A2      _33536_                              from spare_inv_0 Y
                                              Y       _33650_                              to spare_dff D
   spare_c47  spare_dff     sg13g2_sdfrbpq_1  CLK     clknet_leaf_386_clk                  from clkbuf_leaf_386_clk X
                                              RESET_B net9376                              from load_slew9388 X
                                              SCD     u_regs.rd_data[13]                   from u_regs.rd_data[13]$_DFFE_PP0P_ Q
                                              D       _33650_                              from spare_o21ai Y
                                              SCE     net11215                             from load_slew11227 X
                                              Q       spare_set.spare_c47.spare_dff_scan_q to u_regs.wr_ack$_DFF_PP0_ SCD, spare_inv_0 A, spare_a21oi A2
   spare_c47  spare_a21oi   sg13g2_a21oi_1    A1      _02761_                              from _36162_ Y
                                              A2      spare_set.spare_c47.spare_dff_scan_q from spare_dff Q
                                              B1      _02755_                              from _36156_ Y
                                              Y       _33394_                              to spare_inv_1 A
   spare_c47  spare_inv_1   sg13g2_inv_2      A       _33394_                              from spare_a21oi Y
                                              Y       _33535_                              to _36157_ B
   spare_c23  spare_and2    sg13g2_and2_1     A       _03435_                              from _36836_ X
                                              B       u_axi.wr_data[5]                     from u_axi.wr_data[5]$_DFFE_PP_ Q
                                              X       _33514_                              to spare_o21ai A1
   spare_c23  spare_inv_0   sg13g2_inv_2      A       spare_set.spare_c23.spare_dff_scan_q from spare_dff Q
                                              Y       _33624_                              to spare_o21ai A2
   spare_c23  spare_o21ai   sg13g2_o21ai_1    B1      _02250_                              from _35651_ Y
                                              A1      _33514_                              from spare_and2 X
                                              A2      _33624_                              from spare_inv_0 Y
                                              Y       _33656_                              to spare_dff D
   spare_c23  spare_dff     sg13g2_sdfrbpq_1  CLK     clknet_leaf_254_clk                  from clkbuf_leaf_254_clk X
                                              RESET_B net9372                              from load_slew9384 X
                                              SCD     u_factor.cycle_count[22]             from u_factor.cycle_count[22]$_DFF_PP0_ Q
                                              D       _33656_                              from spare_o21ai Y
                                              SCE     net11189                             from load_slew11201 X
                                              Q       spare_set.spare_c23.spare_dff_scan_q to u_factor.cycle_count[20]$_DFF_PP0_ SCD, spare_inv_0 A, spare_a21oi A2
   spare_c23  spare_a21oi   sg13g2_a21oi_1    A1      _02761_                              from _36162_ Y
                                              A2      spare_set.spare_c23.spare_dff_scan_q from spare_dff Q
   netlist     /var/cache/koloa_release6/clone/build/backend/orfs/results/ihp-sg13g2/koloa_thp/rev2/6_final.v
   DEF         /var/cache/koloa_release6/clone/build/backend/orfs/results/ihp-sg13g2/koloa_thp/rev2/6_final.def
   DEF status           FIXED 781
   DEF at listed place  781 of 781
   DEF row orientation  781 of 781
   netlist     781       51        1306          653       51     0x02    12
   DEF         781       51        1306          653       51     0x02    12
   netlist  reads revision 0x02, expected 0x02
   DEF      reads revision 0x02, expected 0x02
   spare-cells: PASS

6. Figures against release 1.2
==============================

============================== ============== ==============
Figure                         Release 1.2    Release 1.3
============================== ============== ==============
setup slack, slow, func        +0.825 ns      +0.825 ns
hold slack, fast               +0.022 ns      +0.023 ns
workload power, typical        40.595 mW      40.595 mW
clock network power            9.309 mW       9.309 mW
cell area                      850,250 um2    850,250 um2
timed endpoints                29,602         29,606
wire length                    2,319,020 um   2,321,006 um
AXI/core register pairs        1,389          1,407
ID                             0x4B545001     0x4B545002
============================== ============== ==============

7. Not run here
===============

make own-checks-fails was run in the working build on the record run's
layouts, whose DEFs equal these, and not in the release clone. New scan
patterns for the two used flip-flops are not generated, as the project has
no pattern generation.
