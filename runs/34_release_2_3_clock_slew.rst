..
   -----------------------------------------------------------------------------
   34_release_2_3_clock_slew.rst    Clock-path slew of the 2.3 layouts
   -----------------------------------------------------------------------------

======================================
Run 34: Release 2.3 Clock-Path Slew
======================================

1. Start
========

The release run of commit f69868f (run record Release 2.3 Sign-Off) ended
with every check passing but the clock-path slew at every tree pin (make
check-clock-slew), which stayed over its limit of 0.15 ns at the slow
corner on both layouts, in func, shift and capture: 0.179 ns on koloa_thp
(seven pins) and 0.178 ns on koloa_thp_sq (two pins). This record gives the
causes found, every layout tried after that release run, the fix and the
record runs of the layouts that it gives. Each trial was built in a clone
apart from the main checkout, with a build folder of its own, from the
committed flow with the change named, and judged by make check-clock-slew
at the slow corner; the trials from the two-pass ECO on were also judged
by sign-off's slack check on their final DEFs (signoff run ... --only
slack), and the one-pass ECO by whole record runs.

2. Causes
=========

The over-limit pins and their nets were read on the final DEFs of the
release run, with the check's own extraction (capacitance x 1.12 at the
slow corner):

.. code-block:: text

   net                     driver               loads  wire, routed  worst load slew
   clknet_1_0_0_sram_clk   buf_16 (343, 421)    4      890 um        0.179 ns
   clknet_0__00559_        buf_16 (394, 405)    3      607 um        0.165 ns
   clknet_0__00508_        buf_16 (514, 433)    3      717 um        0.155 ns

- Each over-limit net is an upper net of a branch, with few loads spread
  over 400 to 600 um: the SRAM branch's upper net, on which one buffer
  feeds the leaf buffers of koloa_thp's whole column of pairs, and the
  nets of the first buffer behind the engine's divide gate and behind
  u_rot0b's capture gate, which cts.tcl places in the middle of their
  registers. The tree builder's slew
  aim (-max_slew) holds at register pins only, so it does not bound these
  nets.
- The tree is built on placement estimates, which read 0.085 to 0.120 ns at
  these pins, against 0.155 to 0.179 ns extracted. Their wires take
  detours through the crowded channel mouths (run record Release 2.3
  Layouts, section 2): extracted wire capacitance was 1.43 to 1.52 times the
  estimate on these nets, and 1.18 to 1.34 times on tree nets of the same
  span elsewhere. No threshold on the estimate separated them: at 0.09 ns
  it flagged 392 pins and still missed two of the twelve over 0.14 ns.
- The ECO's slew step upsized one buffer a step where a pin of its net was
  within 5 ps of the limit, and could do no more once the buffer was of
  drive 16. In the trial with the SRAM branch bounded at 160 um (section
  3) it also upsized the first buffer behind the engine's feedback gate on
  the derivative to drive 16, whose input raised the gate's own output to
  0.156 ns; a clock gate comes in one size.

3. Trials
=========

Each trial below was judged as section 1 says. The first is that of run
record Release 2.3 Layouts, section 6.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - koloa_thp
     - koloa_thp_sq
   * - ECO: a drive-16 buffer halfway to the loads over the target, where
       the driver is of drive 16
     - 0.196 ns behind u_factor.u_fb_gate, 2 pins over
     - not built
   * - Tree builder: every tree net at most 160 um
       (-distance_between_buffers 160)
     - 0.143 ns; not taken further for its tree: 2,094 clock buffers
       against 1,334, path depth 28 to 30 against 9 to 11, latency 3.87 to
       3.98 ns against 1.65 to 1.81 ns (its power and timing were not
       measured)
     - 0.138 ns; not taken further for the same reason
   * - Tree builder: each new cell drives at most a tenth of its capacitance
       limit (-sink_buffer_max_cap_derate 0.1)
     - the figures of the release run, 0.179 ns at the same seven pins
     - the figures of the release run, 0.178 ns at the same two pins
   * - SRAM branch only: nets at most 160 um
     - 0.144 ns; branch of 50 buffers, depth 16, latency 1.26 ns; 1,533 hold
       buffers against 967
     - 0.163 ns in the feedback gate's subtree, 5 pins over
   * - ECO slew step of commit ece6c13 (section 4), one pass
     - 0.144 ns; the record run of its layout ended SIGNOFF FAIL on hold:
       -0.048 ns at u_fba.u_macro/A_DIN[41], 25 endpoints at u_fba and u_fbb
     - 0.147 ns; SIGNOFF PASS in its record run
   * - That step, and a second ECO pass on the extraction of the first
     - hold +0.057 ns, but the second pass took 582 hold buffers and
       rerouted clkbuf_0__00508__west's net from 145 to 246 um: 0.153 ns
     - 0.147 ns; the second pass touched no net
   * - Two passes, SRAM branch clustered at 150 um
     - 0.277 ns on the SRAM branch's second level
     - not built
   * - Two passes, SRAM branch nets at most 250 um
     - 0.144 ns; setup +1.065 ns, hold +0.038 ns
     - 0.205 ns behind the feedback gate, 4 pins over
   * - Two passes, SRAM branch nets at most 250 um on koloa_thp only (the
       fix)
     - 0.144 ns; setup +1.065 ns, hold +0.038 ns
     - 0.147 ns; setup +0.699 ns, hold +0.041 ns

The record run of the one-pass ECO's layouts (trial five) was a whole
sign-off run with --record of koloa_thp at 140 MHz and of koloa_thp_sq, and
the koloa_thp_160 run was stopped when the koloa_thp run had failed. The
figures that those runs wrote into runs/signoff.csv were not kept.

4. Fix
======

The fix has three parts, each in the layout scripts:

- The ECO's slew step (flow/eco.tcl, commit ece6c13) mends every tree net
  with a pin over 0.14 ns at its driver. A buffer is upsized a step, in up
  to three rounds, and the step is taken back where it raises the slew at
  the buffer's own input over that aim. A clock gate's first buffer is made
  smaller instead, as long as its own net stays under the aim. A net that
  upsizing cannot mend gets a buffer of drive 8 for its loads over the aim,
  one for each side of the driver that they lie on, halfway between the
  driver and their middle.
- The ECO runs in two passes (commit 9978067), each on the open extractor's
  parasitics of the layout that it reads: the first balances the AXI clock,
  mends the slew and repairs timing, and the second repairs timing again on
  the first's routed result and leaves the tree alone. The first pass's
  repeaters and resized buffers move clock arrivals by more than its own
  timing sees, because their new and rerouted nets have no extracted
  parasitics yet.
- koloa_thp's SRAM branch is built with nets of at most 250 um
  (SRAM_BUF_DISTANCE in flow/products/koloa_thp.mk, flow/post_cts.tcl), so
  that the ECO adds no repeater ahead of the SRAMs, whose hold rests on the
  branch's lead. The register tree's delay keeps that lead: 0.969 ns with 3
  delay buffers, against 1.074 ns with 1. The derivative's branch stays as
  it was, since the same bound changed its tree and the placement after it
  and left the feedback gate's subtree at 0.205 ns.

On the final layouts the first ECO pass upsized three tree buffers on
koloa_thp and five on the derivative, added repeaters on the derivative
only (two: clkbuf_3_4__f__00559_ north and clkbuf_5_4__f_clk east), and the
second pass touched 3 nets on koloa_thp and none on the derivative.

5. Record Runs
==============

Whole sign-off runs with --record on the final layouts of commit 9978067
(make signoff-run GRADE=140 and GRADE=160 SIGNOFF_ARGS=--record for
koloa_thp, each with its own --out, and make PRODUCT=koloa_thp_sq signoff
SIGNOFF_ARGS=--record) ended SIGNOFF PASS for all three configurations,
with frozen, rebuilt, levels, faults and record not applicable, and wrote
runs/signoff.csv, which commit f1621bf holds. Each of these runs read the
kit's extra DRC rules too, as a whole run does that is not a release run:
862 rules, 0 markers, on each final layout. The final DEFs have the MD5
sums 7ffeb18eb5ad2edd66faa16a4f11f90e (koloa_thp) and
5a9546a64be71d986eefe0bf71424f81 (koloa_thp_sq), which the release target
holds.

==========================  =============  =============  =============  ====================
Figure                      koloa_thp      koloa_thp_160  koloa_thp_sq   release run of
                                                                         f69868f
==========================  =============  =============  =============  ====================
setup slack, ns             +1.065         +0.173         +0.699         +1.069, +0.177,
                                                                         +0.699
hold slack, ns              +0.038         +0.038         +0.041         +0.044, +0.044,
                                                                         +0.041
workload power, mW          38.334         43.449         38.130         38.116, 43.200,
                                                                         38.113
static IR drop, mV          0.636          0.725          0.792          0.541, 0.617, 0.831
cell area, um2              898,130        898,130        864,767        882,608, 864,709
wire length, m              2.869          2.869          2.802          2.907, 2.803
==========================  =============  =============  =============  ====================

koloa_thp's cell area grew by 15,522 um2. The post-tree repair, which keeps
a hold margin of 0.1 ns at the slow corner, found 679 endpoints short of
it against 476 and added 1,774 hold buffers against 967, with the SRAM
branch leading the registers by 0.969 ns against 1.074 ns; where those
endpoints lie was not sorted. The hold buffers rose from 2.25% to 2.90% of
cell area (make check-hold-area, limit 8%). The
workload's clock tree drew 8.70 mW against 8.72 mW (make unit-power), and
the workload power rose by 0.22 mW, with the SRAM wrappers at 5.09 mW
against 4.86 mW. The 160 MHz grade's worst path moved from an SRAM read of
u_fbb to a CORDIC stage of the engine.

The own checks of the record runs (run apart for koloa_thp, after its two
sign-off runs, and within make signoff for the derivative) all passed. The
table below gives those that the ECO can move.

=====================================  ===========================  ===========================
Check                                  koloa_thp                    koloa_thp_sq
=====================================  ===========================  ===========================
clock-path slew, slow corner           0.144 ns, clkbuf_0__00507_   0.147 ns, clkbuf_leaf_26_clk
clock-path slew, typical and fast      0.106 and 0.091 ns           0.112 and 0.092 ns
AXI against core skew, 1,416 pairs     -0.088 to 0.086 ns, 0 over   -0.046 to 0.054 ns, 0 over
hold-buffer area                       2.90% of cell area           1.86%
final utilization                      60.67%                       70.79%
spare clusters                         197.4 um, 671 of 671         196.9 um, 671 of 671
hand-off LEF against its reference     341 of 341 pins equal        341 of 341 pins equal
test coverage, collapsed               97.626%                      97.694%
with blocked faults kept               95.423%                      95.442%
patterns, test time at 25 MHz          2,413, 103.0 ms              2,202, 94.0 ms
gate-level pattern check               16,284,653 bits, 0 off       14,866,257 bits, 0 off
memory test at gate level              pass at 140 and 160 MHz      pass at 140 MHz
memory-blocked sample detected         21 of 40                     21 of 40
=====================================  ===========================  ===========================

clkbuf_0__00507_/A is the output net of u_rotate's second clock gate,
which drives its first buffer alone; the ECO tried a smaller buffer there
and took it back, since that buffer's own net then rose over the aim.

The power and static IR drop of a memory-test run on the final layouts
(make power-mbist, the test of u_rot0a at typical, with the record runs'
typical parasitics) are given in the table below beside the workload.

=====================================  ===========================  ===========================
Figure                                 koloa_thp                    koloa_thp_sq
=====================================  ===========================  ===========================
memory-test run                        19.90 mW                     19.39 mW
static IR drop, VDD and VSS            0.435 and 0.426 mV           0.632 and 0.460 mV
workload run (sign-off)                38.334 mW, 0.636 mV          38.130 mW, 0.792 mV
=====================================  ===========================  ===========================

The memory-test drop comes from the project's own analysis, with every
strap of the block's supply pins as a source, and the workload's from
sign-off's IR check, which feeds the grid over the same straps.


6. Release Run
==============

The release run was made from a clean clone of commit f1621bf with the
locked limits beside it:

.. code-block:: text

   git clone <repository> clone && cd clone      commit f1621bf
   make release-2-3

It ran in 82 minutes at the default thread counts (81 min 48 s), beside
the own checks of the record runs for part of that time, and exited with
status 0. Both final DEFs came out byte for byte those of the record runs:

.. code-block:: text

   .../build/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK
   .../build/koloa_thp_sq/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK

Sign-off with the release bars ended as follows, the record check holding
each run's figures to runs/signoff.csv (18 of 18 items), and the figures
equal those of section 5:

.. code-block:: text

   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on both products, the clock-path slew among them
(0.144 and 0.147 ns at the slow corner), with the figures of section 5.
The stuck-at patterns came out byte for byte those of the record runs'
own checks (MD5 of patterns.txt 9231b055... on koloa_thp and 6d0a285a...
on koloa_thp_sq), the gate-level pattern check found no mismatch on
either, and the gate-level memory test passed on both final netlists at
every grade of its product. Every failing case of the scan test (make
atpg-unit, atpg-fails, stil-fails, patterns-fails and
patterns-untestable-fails) and of the memory test (make unit-mbist-fails
and mbist-gate-fails) failed as it must on both products, the memory
test's cases as follows on koloa_thp, and the same on the derivative:

.. code-block:: text

   cell_inbuf0: failed as it must: FAIL_MACRO 0x001, DIAG macro 0 (u_inbuf0 is 0) address 0 bit 0 element 2
   cell_fbb: failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 200 bit 33 element 1
   din_rot1a: failed as it must: FAIL_MACRO 0x040, DIAG macro 6 (u_rot1a is 6) address 0 bit 29 element 2
   addr_est1: failed as it must: FAIL_MACRO 0x008, DIAG macro 3 (u_est1 is 3) address 8 bit 0 element 1
   wen_fbb: failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 0 bit 0 element 1
   cycles: failed as it must

make own-checks-fails ran on both final layouts in the build of the record
runs, apart from the release run, and ended with status 0 on each: every
failing case of the scan shift, outputs after reset, hold-area, clock skew,
clock-path slew (a 20 ps limit and constraints without a clock-path
limit), hand-off view, spare-cell and LEF checks, and of the scan and
memory tests, failed as it must.

7. Not Checked
==============

- The slew of the final layouts is within 6 ps and 3 ps of the limit
  (0.144 ns at the output of u_rotate's second clock gate on koloa_thp,
  0.147 ns at clkbuf_leaf_26_clk/A on the derivative). Both are reproduced
  byte for byte by the release run's DEF check, but a later layout change
  near the channel mouths can move them over.
- The ECO's repeaters are placed by rule, not by timing, and are judged only
  by the check of the final layout; the second pass does not mend the
  slew again.
- The bound on the SRAM branch is set for koloa_thp alone, from the trials
  above; no bound between 160 and 250 um, and none on the derivative but
  250 um, was tried.
