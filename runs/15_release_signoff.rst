..
   -----------------------------------------------------------------------------
   15_release_signoff.rst    Whole sign-off of release 1.0 from a clean checkout
   -----------------------------------------------------------------------------

==================================
Run 15: Release 1.0 Sign-Off
==================================

1. Run
======

A fresh clone of commit 8bad249 was built in an empty build folder with
``make signoff SIGNOFF_ARGS=--release``, at the default thread counts
(THREADS = 6, LAYOUT_THREADS = 4). The run took 23 minutes from synthesis to
the last own check. The commits since the run record Sign-Off on the Approved
Liberty end every scan chain on a reset flop (run record Scan Chains Ending on
Reset Flops), set the clock-path slew limit (run record Clock-Path Slew Limit),
add the ECO step that upsizes clock tree drivers near that limit, drop the
dead lockup latch constraint, add two testbench runs of an AXI and a report
reset alone, and write the hand-off views per corner with their read-back.
The RTL is unchanged since d2e3090.

runs/signoff.csv had been renewed from a passing whole run of the same
commit content in the project's own build folder. The release run built the
same layout (cell area 840,933 um2, wire length 2.30 m, 355,877 vias), every
sign-off figure equal to that run's but the simulation time, so the record
check compares figures and passes.

2. Sign-off
===========

The summary lines of the sign-off run are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  crossings    8 of 8 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  routing      6 of 6 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  electrical   19 of 19 items passed, 322 s
   PASS  slack        42 of 42 items passed, 322 s
   PASS  corners      17 of 17 items passed, 322 s
   PASS  drc          3 of 3 items passed, 483 s
   PASS  macros       7 of 7 items passed, 483 s
   PASS  lvs          10 of 10 items passed, 503 s
   PASS  power        5 of 5 items passed, 522 s
   PASS  bench        17 of 17 items passed, 529 s
   PASS  rtl          6 of 6 items passed, 536 s
   PASS  constrained  19 of 19 items passed, 562 s
   PASS  clocks       22 of 22 items passed, 562 s
   PASS  exceptions   3 of 3 items passed, 562 s
   PASS  sdc          22 of 22 items passed, 562 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars add that no item may be open, and signoff/pending holds
none. The kit's extra DRC rules are left out as at a release of over 10,000
cells, and sign-off does not check density.

3. Own Checks and Views
=======================

Every own check of make signoff passed on the final layout:

.. code-block:: text

   check-scan-shift       2114 edges shifted, 0 of 8 chains failed
   check-reset-known      rtl and final netlist: 0 of 21 outputs unknown after reset
   check-hold-area        hold buffers 1799 cells 17000.9 um2, share 2.02 %, limit 8.00 %
   check-clock-skew       slow: axi_clk to core_clk -0.053 to 0.040 ns, core_clk to axi_clk 0.030 to 0.054 ns
                          fast: axi_clk to core_clk -0.002 to 0.047 ns, core_clk to axi_clk -0.006 to 0.002 ns
   check-clock-slew       worst 0.144 ns slow, 0.100 ns typ, 0.074 ns fast, both modes, limit 0.150 ns
   check-final-floorplan  aspect 1.5996, start utilization 51.98%
   check-final-cells      6_final.v: 49800 instances, all on the approved list

The hand-off step wrote every view and read it back:

.. code-block:: text

   handoff_sdc: func slow: 669 port delays resolved (and typ, fast; shift 672 each)
   slow Liberty: 317 data ports, 0 arcs missing, model against flat block: least margin 0.0055 ns (s_axi_wready)
   typ Liberty: 317 data ports, 0 arcs missing, model against flat block: least margin 0.0062 ns (ifft_data[105])
   fast Liberty: 317 data ports, 0 arcs missing, model against flat block: least margin 0.0067 ns (ifft_data[102])
   koloa_thp_func_slow.sdc: port slack within 0.0001 ns of the mode's own SDC (and every other mode and corner)
   check_views: PASS, 0 failures
   pin_order: PASS, 339 pins against 4. Pin Order of the integration notes, 0 failures

make own-checks-fails, run on the same layout in the project's own build
folder and not in the release clone, failed each check on its broken input,
the eight broken copies of the hand-off views included.

4. Figures
==========

The figures of the final layout against those of the run record Sign-Off on
the Approved Liberty are given in the table below.

======================================  ================  ================
Figure                                  Run 12            Release 1.0
======================================  ================  ================
Setup slack, func, slow                 +0.533 ns         +0.508 ns
Hold slack, worst mode, fast            +0.065 ns         +0.054 ns
Cell area                               840,100 um2       840,933 um2
Placed utilization                      58.48%            58.51%
Hold buffers, share of cell area        2.26%             2.02%
Clock-pin slew at typical (sign-off)    58.3 ps           74.5 ps
Clock-path slew, worst pin, slow        not limited       0.144 ns
Wire length                             2.29 m            2.30 m
Static IR drop                          0.79 mV           0.78 mV
Workload power, typical                 56.8 mW           57.0 mW
Die area                                2,791,215 um2     2,791,215 um2
Logic cells                             38,682            38,682
======================================  ================  ================

make unit-power shares the workload power among the units (Koloa-THP
Specification, section 11.3): the factorization engine takes 17.9 mW
(31.4%), the clock tree buffers 13.6 mW (23.8%), and the SRAM wrappers with
their macros 7.1 mW (12.5%).

5. Worst Paths by Class
=======================

make closure-paths reads the final DEF with sign-off's own parasitics of each
corner and gives the five worst endpoints of each class: setup at the slow
corner and hold at the fast corner, in both modes. Its worst slack equals
sign-off's in each of the four sessions. The column lib holds the setup or
hold time of the endpoint, and at an output the output delay. Launch and
capture are the clock arrivals at the two ends. SRAM writes, whose endpoint is
a macro data pin, fall in the class of register to register in other units.

What limits each class in func mode:

* Engine registers, setup 0.508 ns, the worst path of the block: the complex
  division's partial-product adder (partial_re, 34 to 36 cells), then the
  coefficient formatting from the output word into the coefficient write
  data (25 cells, with one stage of 0.75 ns).
* Other units, setup 0.685 ns: the second cycle of the cancellation
  recurrence (use_point into the carry-save sum, 25 to 27 cells), then the
  CMAC accumulation (0.850 ns, 40 cells).
* Input to register, setup 0.825 ns: ifft_ready, with its 3.2 ns budget,
  enables the 128 output data registers and the queue entries through 15 to
  16 cells of buffering and selection.
* SRAM read, setup 1.124 ns: the macro's 5.3 ns clock-to-output. The early
  SRAM branch (1.04 ns against 1.77 ns at the capture registers) gives the
  read 0.73 ns more.
* Register to output, setup 2.115 ns: the 3.5 ns budget of scan_out, two
  cells from the chain's last flop.
* Crossings, setup: axi_clk into core_clk 2.041 ns (write request into the
  vector register, 16 cells against one core period less 0.41 ns of
  uncertainty), core_clk into axi_clk 3.885 ns, and the report FIFO bounds of
  one core period, 5.325 ns into core_clk and 6.349 ns into rpt_clk.
* Hold, 0.054 ns, the worst of the block: SRAM write data (data_q into
  A_DIN) against the macro's 0.354 ns hold at the fast corner, captured on the
  early SRAM branch 0.30 ns before the launch register.
* Hold at the other classes: 0.096 ns from rpt_data into the beat register
  with a minimum input delay of 0, 0.097 ns between CORDIC pipeline registers
  with no logic between them, 0.131 and 0.163 ns on the AXI crossings with
  0.25 ns of hold uncertainty, 0.134 ns from the output register to
  ifft_data, and 1.414 ns on an SRAM read. The report crossings have no hold
  check (Koloa-THP Specification, section 7.3).

In shift mode the 40 ns period leaves every setup path at 5.3 ns or more,
and the report FIFO bounds of one core period, which hold in both modes, are
the worst. Hold is that of func mode but at the reset ports, which test_mode
passes straight to their domains: s_axi_aresetn into its synchronizer's first
stage at 0.058 ns and rpt_rst_n at 0.068 ns.

The paths of each class are given below, with the cell names shortened
(register suffixes taken off).

.. code-block:: text

   -- func mode, slow_1p08V_125C, max delay
   input to register
       slack launch capture    lib cells  startpoint -> endpoint
       0.825  0.000   1.785  0.359    16  ifft_ready -> u_out.ifft_data[126]/D
       0.892  0.000   1.776  0.332    15  ifft_ready -> u_out.entry[1][98]/D
       0.896  0.000   1.780  0.332    15  ifft_ready -> u_out.entry[1][64]/D
       0.931  0.000   1.777  0.316    15  ifft_ready -> u_out.entry[1][66]/D
       0.940  0.000   1.776  0.316    15  ifft_ready -> u_out.entry[1][80]/D
   register to register in the engine
       slack launch capture    lib cells  startpoint -> endpoint
       0.508  2.009   1.763  0.342    36  u_factor.partial_re[2]/Q -> u_factor.partial_re[23]/D
       0.548  2.012   1.752  0.539    25  u_factor.word[1]/Q -> u_factor.rot0_wr_data[26]/D
       0.607  1.986   1.761  0.341    34  u_factor.divisor2[3]/Q -> u_factor.partial_im[23]/D
       0.661  2.009   1.795  0.348    34  u_factor.partial_re[2]/Q -> u_factor.partial_re[21]/D
       0.693  2.009   1.799  0.339    35  u_factor.partial_re[2]/Q -> u_factor.partial_re[18]/D
   register to register, other units
       slack launch capture    lib cells  startpoint -> endpoint
       0.685  2.024   1.771  0.350    26  u_cancel.use_point/Q -> u_cancel.sum_im_q[21]/D
       0.692  2.024   1.792  0.365    25  u_cancel.use_point/Q -> u_cancel.sum_im_q[20]/D
       0.748  2.024   1.792  0.362    25  u_cancel.use_point/Q -> u_cancel.carry_im_q[21]/D
       0.811  2.024   1.806  0.524    27  u_cancel.use_point/Q -> u_cancel.sum_re_q[21]/D
       0.850  2.035   1.795  0.338    40  u_rotate.g_cmac[1].u_cmac.sum_im_q[1]/Q -> u_rotate.g_cmac[1].u_cmac.ring_im[0][30]/D
   SRAM read
       slack launch capture    lib cells  startpoint -> endpoint
       1.124  1.042   1.773  0.317     5  u_inbuf0.u_macro/A_DOUT[37] -> u_inbuf0.rd_data[37]/D
       1.131  1.043   1.760  0.318     5  u_inbuf1.u_macro/A_DOUT[36] -> u_inbuf1.rd_data[36]/D
       1.160  1.040   1.764  0.317     5  u_rot0b.u_macro/A_DOUT[36] -> u_rot0b.rd_data[36]/D
       1.184  1.042   1.780  0.320     4  u_inbuf0.u_macro/A_DOUT[32] -> u_inbuf0.rd_data[32]/D
       1.191  1.040   1.759  0.318     5  u_rot0b.u_macro/A_DOUT[26] -> u_rot0b.rd_data[26]/D
   register to output
       slack launch capture    lib cells  startpoint -> endpoint
       2.115  2.007   2.011  3.500     2  u_factor.gen_column[1]/Q -> scan_out[3]
       2.156  1.996   2.011  3.500     2  u_factor.angle_busy[13]/Q -> scan_out[4]
       2.189  1.997   2.011  3.500     2  u_regs.rd_ack/Q -> scan_out[5]
       2.457  2.014   2.011  3.500     2  u_out.ifft_data[15]/Q -> scan_out[1]
       2.465  2.016   2.011  3.500     2  u_seq.set_swapped/Q -> scan_out[2]
   crossing axi_clk to core_clk
       slack launch capture    lib cells  startpoint -> endpoint
       2.041  2.032   1.759  0.331    16  u_axi.wr_req/Q -> u_regs.vectors_q[24]/D
       2.041  2.032   1.773  0.332    16  u_axi.wr_req/Q -> u_regs.vectors_q[18]/D
       2.045  2.032   1.767  0.329    16  u_axi.wr_req/Q -> u_regs.vectors_q[22]/D
       2.050  2.032   1.772  0.330    16  u_axi.wr_req/Q -> u_regs.vectors_q[26]/D
       2.055  2.032   1.767  0.328    16  u_axi.wr_req/Q -> u_regs.vectors_q[20]/D
   crossing core_clk to axi_clk
       slack launch capture    lib cells  startpoint -> endpoint
       3.885  1.997   1.817  0.338    14  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[1]/D
       3.894  1.997   1.816  0.338    14  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[27]/D
       3.958  1.997   1.815  0.339    13  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[29]/D
       3.971  1.997   1.817  0.318    13  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[30]/D
       3.976  1.997   1.816  0.338    13  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[11]/D
   crossing rpt_clk to core_clk
       slack launch capture    lib cells  startpoint -> endpoint
       5.325  0.494   1.771  0.332     7  u_rpt_fifo.slot_q[5][23]/Q -> u_rpt_fifo.out_data_q[23]/D
       5.406  0.487   1.771  0.332     7  u_rpt_fifo.slot_q[5][28]/Q -> u_rpt_fifo.out_data_q[28]/D
       5.415  0.491   1.777  0.331     7  u_rpt_fifo.slot_q[1][24]/Q -> u_rpt_fifo.out_data_q[24]/D
       5.432  0.494   1.777  0.331     7  u_rpt_fifo.slot_q[5][29]/Q -> u_rpt_fifo.out_data_q[29]/D
       5.444  0.491   1.777  0.331     7  u_rpt_fifo.slot_q[2][26]/Q -> u_rpt_fifo.out_data_q[26]/D
   crossing core_clk to rpt_clk
       slack launch capture    lib cells  startpoint -> endpoint
       6.349  1.984   0.426  0.369     2  u_reset_ctrl.quiesce_q/Q -> u_rpt_fifo.u_quiesce_sync.stage1_q/D
       6.350  2.014   0.425  0.369     2  u_rpt_fifo.rd_clear_q/Q -> u_rpt_fifo.u_rd_clear_sync.stage1_q/D
       6.357  2.015   0.422  0.367     2  u_rpt_fifo.rd_gray_q[0]/Q -> u_rpt_fifo.u_rd_gray_sync.stage1_q[0]/D
       6.363  2.012   0.422  0.366     2  u_rpt_fifo.rd_gray_q[3]/Q -> u_rpt_fifo.u_rd_gray_sync.stage1_q[3]/D
       6.363  2.014   0.422  0.365     2  u_rpt_fifo.rd_gray_q[2]/Q -> u_rpt_fifo.u_rd_gray_sync.stage1_q[2]/D
   -- func mode, fast_1p32V_m40C, min delay
   input to register
       slack launch capture    lib cells  startpoint -> endpoint
       0.096  0.000   0.216 -0.094     3  rpt_data[10] -> u_rpt_fifo.beat_q[10]/D
       0.097  0.000   0.216 -0.094     3  rpt_data[3] -> u_rpt_fifo.beat_q[3]/D
       0.097  0.000   0.216 -0.093     3  rpt_data[26] -> u_rpt_fifo.beat_q[26]/D
       0.097  0.000   0.216 -0.093     3  rpt_data[30] -> u_rpt_fifo.beat_q[30]/D
       0.098  0.000   0.215 -0.094     3  rpt_data[22] -> u_rpt_fifo.beat_q[22]/D
   register to register in the engine
       slack launch capture    lib cells  startpoint -> endpoint
       0.097  0.754   0.888 -0.092     2  u_factor.u_cordic.tag[11][9]/Q -> u_factor.u_cordic.tag[12][9]/SCD
       0.099  0.754   0.888 -0.095     2  u_factor.u_cordic.tag[11][9]/Q -> u_factor.u_cordic.tag[12][9]/D
       0.106  0.746   0.870 -0.093     2  u_factor.u_cordic.out_y[10]/Q -> u_factor.regs[1][0]/SCD
       0.107  0.746   0.870 -0.093     2  u_factor.u_cordic.y_high[20]/Q -> u_factor.u_cordic.y_high[21]/SCD
       0.119  0.757   0.887 -0.095     2  u_factor.mask[2]/Q -> u_factor.mask[1]/SCD
   register to register, other units
       slack launch capture    lib cells  startpoint -> endpoint
       0.054  0.763   0.464  0.354     2  u_rot1a.data_q[2]/Q -> u_rot1a.u_macro/A_DIN[2]
       0.060  0.769   0.449  0.363     2  u_fba.data_q[3]/Q -> u_fba.u_macro/A_DIN[3]
       0.060  0.762   0.464  0.350     2  u_rot1a.data_q[5]/Q -> u_rot1a.u_macro/A_DIN[5]
       0.067  0.762   0.464  0.381     3  u_rot1b.data_q[0]/Q -> u_rot1b.u_macro/A_DIN[0]
       0.067  0.768   0.449  0.358     2  u_fbb.data_q[6]/Q -> u_fbb.u_macro/A_DIN[6]
   SRAM read
       slack launch capture    lib cells  startpoint -> endpoint
       1.414  0.403   0.896 -0.091     3  u_rot0b.u_macro/A_DOUT[21] -> u_rot0b.rd_data[21]/D
       1.415  0.403   0.899 -0.092     3  u_rot0b.u_macro/A_DOUT[20] -> u_rot0b.rd_data[20]/D
       1.415  0.401   0.894 -0.092     3  u_est0.u_macro/A_DOUT[41] -> u_est0.rd_data[41]/D
       1.415  0.401   0.893 -0.092     4  u_est0.u_macro/A_DOUT[39] -> u_est0.rd_data[39]/D
       1.416  0.401   0.893 -0.092     3  u_est0.u_macro/A_DOUT[42] -> u_est0.rd_data[42]/D
   register to output
       slack launch capture    lib cells  startpoint -> endpoint
       0.134  0.745   0.787 -0.000     2  u_out.ifft_data[2]/Q -> ifft_data[2]
       0.136  0.746   0.787 -0.000     2  u_out.ifft_data[0]/Q -> ifft_data[0]
       0.137  0.754   0.787 -0.000     2  u_out.ifft_data[52]/Q -> ifft_data[52]
       0.139  0.754   0.787 -0.000     2  u_out.ifft_data[55]/Q -> ifft_data[55]
       0.141  0.743   0.787 -0.000     2  u_out.ifft_data[42]/Q -> ifft_data[42]
   crossing axi_clk to core_clk
       slack launch capture    lib cells  startpoint -> endpoint
       0.131  0.769   0.874 -0.092     6  u_axi.rd_req/Q -> u_regs.rd_data[22]/D
       0.132  0.770   0.907 -0.094     8  u_axi.wr_data[1]/Q -> u_regs.scratch_q[1]/D
       0.133  0.768   0.910 -0.099     9  u_axi.wr_data[17]/Q -> u_regs.scratch_q[17]/D
       0.134  0.769   0.909 -0.100     9  u_axi.wr_data[12]/Q -> u_regs.scratch_q[12]/D
       0.135  0.769   0.910 -0.099     9  u_axi.wr_data[16]/Q -> u_regs.scratch_q[16]/D
   crossing core_clk to axi_clk
       slack launch capture    lib cells  startpoint -> endpoint
       0.163  0.764   0.869 -0.094     8  u_regs.rd_data[17]/Q -> u_axi.s_axi_rdata[17]/D
       0.164  0.762   0.868 -0.099     8  u_regs.rd_data[11]/Q -> u_axi.s_axi_rdata[11]/D
       0.165  0.765   0.869 -0.099     8  u_regs.rd_data[25]/Q -> u_axi.s_axi_rdata[25]/D
       0.166  0.760   0.868 -0.099     8  u_regs.rd_data[12]/Q -> u_axi.s_axi_rdata[12]/D
       0.167  0.761   0.869 -0.094     8  u_regs.rd_data[5]/Q -> u_axi.s_axi_rdata[5]/D
   crossing rpt_clk to core_clk
     no constrained path
   crossing core_clk to rpt_clk
     no constrained path
   -- shift mode, slow_1p08V_125C, max delay
   input to register
       slack launch capture    lib cells  startpoint -> endpoint
      20.740  0.000   1.781  0.241    35  rst_n -> u_seq.read_buffer/RESET_B
      20.740  0.000   1.781  0.241    35  rst_n -> u_cancel.step[0]/RESET_B
      20.750  0.000   1.794  0.238    35  rst_n -> u_cancel.step[4]/RESET_B
      20.750  0.000   1.794  0.238    35  rst_n -> u_cancel.step[1]/RESET_B
      20.750  0.000   1.794  0.238    35  rst_n -> u_cancel.use_point/RESET_B
   register to register in the engine
       slack launch capture    lib cells  startpoint -> endpoint
      33.370  2.009   1.763  0.342    36  u_factor.partial_re[2]/Q -> u_factor.partial_re[23]/D
      33.410  2.012   1.752  0.539    25  u_factor.word[1]/Q -> u_factor.rot0_wr_data[26]/D
      33.460  1.986   1.761  0.341    34  u_factor.divisor2[3]/Q -> u_factor.partial_im[23]/D
      33.520  2.009   1.795  0.348    34  u_factor.partial_re[2]/Q -> u_factor.partial_re[21]/D
      33.550  2.009   1.799  0.339    35  u_factor.partial_re[2]/Q -> u_factor.partial_re[18]/D
   register to register, other units
       slack launch capture    lib cells  startpoint -> endpoint
       5.325  0.494   1.771  0.332     7  u_rpt_fifo.slot_q[5][23]/Q -> u_rpt_fifo.out_data_q[23]/D
       5.406  0.487   1.771  0.332     7  u_rpt_fifo.slot_q[5][28]/Q -> u_rpt_fifo.out_data_q[28]/D
       5.415  0.491   1.777  0.331     7  u_rpt_fifo.slot_q[1][24]/Q -> u_rpt_fifo.out_data_q[24]/D
       5.432  0.494   1.777  0.331     7  u_rpt_fifo.slot_q[5][29]/Q -> u_rpt_fifo.out_data_q[29]/D
       5.444  0.491   1.777  0.331     7  u_rpt_fifo.slot_q[2][26]/Q -> u_rpt_fifo.out_data_q[26]/D
   SRAM read
       slack launch capture    lib cells  startpoint -> endpoint
      33.980  1.042   1.773  0.317     5  u_inbuf0.u_macro/A_DOUT[37] -> u_inbuf0.rd_data[37]/D
      33.990  1.043   1.760  0.318     5  u_inbuf1.u_macro/A_DOUT[36] -> u_inbuf1.rd_data[36]/D
      34.020  1.040   1.764  0.317     5  u_rot0b.u_macro/A_DOUT[36] -> u_rot0b.rd_data[36]/D
      34.040  1.042   1.780  0.320     4  u_inbuf0.u_macro/A_DOUT[32] -> u_inbuf0.rd_data[32]/D
      34.050  1.040   1.759  0.318     5  u_rot0b.u_macro/A_DOUT[26] -> u_rot0b.rd_data[26]/D
   register to output
       slack launch capture    lib cells  startpoint -> endpoint
      26.290  2.036   2.038 12.000     2  u_axi.s_axi_rdata[29]/Q -> scan_out[7]
      26.470  2.007   2.011 12.000     2  u_factor.gen_column[1]/Q -> scan_out[3]
      26.510  1.996   2.011 12.000     2  u_factor.angle_busy[13]/Q -> scan_out[4]
      26.530  0.490   0.493 12.000     2  u_rpt_fifo.rpt_ready/Q -> scan_out[6]
      26.550  1.997   2.011 12.000     2  u_regs.rd_ack/Q -> scan_out[5]
   crossing axi_clk to core_clk
       slack launch capture    lib cells  startpoint -> endpoint
      34.900  2.032   1.773  0.332    16  u_axi.wr_req/Q -> u_regs.vectors_q[18]/D
      34.900  2.032   1.759  0.331    16  u_axi.wr_req/Q -> u_regs.vectors_q[24]/D
      34.900  2.032   1.767  0.329    16  u_axi.wr_req/Q -> u_regs.vectors_q[22]/D
      34.910  2.032   1.772  0.330    16  u_axi.wr_req/Q -> u_regs.vectors_q[26]/D
      34.910  2.032   1.767  0.328    16  u_axi.wr_req/Q -> u_regs.vectors_q[20]/D
   crossing core_clk to axi_clk
       slack launch capture    lib cells  startpoint -> endpoint
      36.740  1.997   1.817  0.338    14  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[1]/D
      36.750  1.997   1.816  0.338    14  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[27]/D
      36.820  1.997   1.815  0.339    13  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[29]/D
      36.830  1.997   1.817  0.318    13  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[30]/D
      36.830  1.997   1.816  0.338    13  u_regs.rd_ack/Q -> u_axi.s_axi_rdata[11]/D
   crossing rpt_clk to core_clk
       slack launch capture    lib cells  startpoint -> endpoint
       5.325  0.494   1.771  0.332     7  u_rpt_fifo.slot_q[5][23]/Q -> u_rpt_fifo.out_data_q[23]/D
       5.406  0.487   1.771  0.332     7  u_rpt_fifo.slot_q[5][28]/Q -> u_rpt_fifo.out_data_q[28]/D
       5.415  0.491   1.777  0.331     7  u_rpt_fifo.slot_q[1][24]/Q -> u_rpt_fifo.out_data_q[24]/D
       5.432  0.494   1.777  0.331     7  u_rpt_fifo.slot_q[5][29]/Q -> u_rpt_fifo.out_data_q[29]/D
       5.444  0.491   1.777  0.331     7  u_rpt_fifo.slot_q[2][26]/Q -> u_rpt_fifo.out_data_q[26]/D
   crossing core_clk to rpt_clk
       slack launch capture    lib cells  startpoint -> endpoint
       6.349  1.984   0.426  0.369     2  u_reset_ctrl.quiesce_q/Q -> u_rpt_fifo.u_quiesce_sync.stage1_q/D
       6.349  2.014   0.425  0.369     2  u_rpt_fifo.rd_clear_q/Q -> u_rpt_fifo.u_rd_clear_sync.stage1_q/D
       6.357  2.015   0.422  0.367     2  u_rpt_fifo.rd_gray_q[0]/Q -> u_rpt_fifo.u_rd_gray_sync.stage1_q[0]/D
       6.363  2.012   0.422  0.366     2  u_rpt_fifo.rd_gray_q[3]/Q -> u_rpt_fifo.u_rd_gray_sync.stage1_q[3]/D
       6.363  2.014   0.422  0.365     2  u_rpt_fifo.rd_gray_q[2]/Q -> u_rpt_fifo.u_rd_gray_sync.stage1_q[2]/D
   -- shift mode, fast_1p32V_m40C, min delay
   input to register
       slack launch capture    lib cells  startpoint -> endpoint
       0.058  0.000   0.868 -0.095     3  s_axi_aresetn -> u_axi_rst_sync.stage1_q/D
       0.068  0.000   0.216 -0.095     2  rpt_rst_n -> u_rpt_rst_sync.stage1_q/D
       0.096  0.000   0.216 -0.094     3  rpt_data[10] -> u_rpt_fifo.beat_q[10]/D
       0.097  0.000   0.216 -0.094     3  rpt_data[3] -> u_rpt_fifo.beat_q[3]/D
       0.097  0.000   0.216 -0.093     3  rpt_data[26] -> u_rpt_fifo.beat_q[26]/D
   register to register in the engine
       slack launch capture    lib cells  startpoint -> endpoint
       0.097  0.754   0.888 -0.092     2  u_factor.u_cordic.tag[11][9]/Q -> u_factor.u_cordic.tag[12][9]/SCD
       0.099  0.754   0.888 -0.095     2  u_factor.u_cordic.tag[11][9]/Q -> u_factor.u_cordic.tag[12][9]/D
       0.106  0.746   0.870 -0.093     2  u_factor.u_cordic.out_y[10]/Q -> u_factor.regs[1][0]/SCD
       0.107  0.746   0.870 -0.093     2  u_factor.u_cordic.y_high[20]/Q -> u_factor.u_cordic.y_high[21]/SCD
       0.119  0.757   0.887 -0.095     2  u_factor.mask[2]/Q -> u_factor.mask[1]/SCD
   register to register, other units
       slack launch capture    lib cells  startpoint -> endpoint
       0.054  0.763   0.464  0.354     2  u_rot1a.data_q[2]/Q -> u_rot1a.u_macro/A_DIN[2]
       0.060  0.769   0.449  0.363     2  u_fba.data_q[3]/Q -> u_fba.u_macro/A_DIN[3]
       0.060  0.762   0.464  0.350     2  u_rot1a.data_q[5]/Q -> u_rot1a.u_macro/A_DIN[5]
       0.067  0.762   0.464  0.381     3  u_rot1b.data_q[0]/Q -> u_rot1b.u_macro/A_DIN[0]
       0.067  0.768   0.449  0.358     2  u_fbb.data_q[6]/Q -> u_fbb.u_macro/A_DIN[6]
   SRAM read
       slack launch capture    lib cells  startpoint -> endpoint
       1.414  0.403   0.896 -0.091     3  u_rot0b.u_macro/A_DOUT[21] -> u_rot0b.rd_data[21]/D
       1.415  0.403   0.899 -0.092     3  u_rot0b.u_macro/A_DOUT[20] -> u_rot0b.rd_data[20]/D
       1.415  0.401   0.894 -0.092     3  u_est0.u_macro/A_DOUT[41] -> u_est0.rd_data[41]/D
       1.415  0.401   0.893 -0.092     4  u_est0.u_macro/A_DOUT[39] -> u_est0.rd_data[39]/D
       1.416  0.401   0.893 -0.092     3  u_est0.u_macro/A_DOUT[42] -> u_est0.rd_data[42]/D
   register to output
       slack launch capture    lib cells  startpoint -> endpoint
       0.134  0.745   0.787 -0.000     2  u_out.ifft_data[2]/Q -> ifft_data[2]
       0.136  0.746   0.787 -0.000     2  u_out.ifft_data[0]/Q -> ifft_data[0]
       0.137  0.754   0.787 -0.000     2  u_out.ifft_data[52]/Q -> ifft_data[52]
       0.139  0.754   0.787 -0.000     2  u_out.ifft_data[55]/Q -> ifft_data[55]
       0.141  0.743   0.787 -0.000     2  u_out.ifft_data[42]/Q -> ifft_data[42]
   crossing axi_clk to core_clk
       slack launch capture    lib cells  startpoint -> endpoint
       0.131  0.769   0.874 -0.092     6  u_axi.rd_req/Q -> u_regs.rd_data[22]/D
       0.132  0.770   0.907 -0.094     8  u_axi.wr_data[1]/Q -> u_regs.scratch_q[1]/D
       0.133  0.768   0.910 -0.099     9  u_axi.wr_data[17]/Q -> u_regs.scratch_q[17]/D
       0.134  0.769   0.909 -0.100     9  u_axi.wr_data[12]/Q -> u_regs.scratch_q[12]/D
       0.135  0.769   0.910 -0.099     9  u_axi.wr_data[16]/Q -> u_regs.scratch_q[16]/D
   crossing core_clk to axi_clk
       slack launch capture    lib cells  startpoint -> endpoint
       0.163  0.764   0.869 -0.094     8  u_regs.rd_data[17]/Q -> u_axi.s_axi_rdata[17]/D
       0.164  0.762   0.868 -0.099     8  u_regs.rd_data[11]/Q -> u_axi.s_axi_rdata[11]/D
       0.165  0.765   0.869 -0.099     8  u_regs.rd_data[25]/Q -> u_axi.s_axi_rdata[25]/D
       0.166  0.760   0.868 -0.099     8  u_regs.rd_data[12]/Q -> u_axi.s_axi_rdata[12]/D
       0.167  0.761   0.869 -0.094     8  u_regs.rd_data[5]/Q -> u_axi.s_axi_rdata[5]/D
   crossing rpt_clk to core_clk
     no constrained path
   crossing core_clk to rpt_clk
     no constrained path

6. Not Checked
==============

Metal fill and the kit's density rules were not run, and the kit's extra DRC
rules and its stricter antenna deck were left out, as the README lists. The
hand-off views were read back against the flat block but not used at a chip
level. The negative cases of the own checks ran in the project's build
folder on the same layout, not in the release clone.
