..
   -----------------------------------------------------------------------------
   32_release_2_3_scan_and_memory_test.rst    Scan and memory tests of 2.3
   -----------------------------------------------------------------------------

=========================================
Run 32: Release 2.3 Scan and Memory Tests
=========================================

1. Netlists
===========

Release 2.3 adds the memory test (run record Release 2.3 Memory Test) and
rebuilds both products on its RTL (run record Release 2.3 Layouts). The
stuck-at patterns and the gate-level memory test were made on the final
netlists of commit f69868f, whose final DEFs carry the MD5 sums
7db622ea... (koloa_thp) and 837e75ef... (koloa_thp_sq). The netlists and
the runs that tested them are given in the table below.

============ ================ ===========================================
Product      Netlist MD5      Run
============ ================ ===========================================
koloa_thp    d48fec16...      release run of commit f69868f (make
                              release-2-3), own checks of its sign-off
koloa_thp_sq b7534d76...      own checks of the derivative's record run
                              (make PRODUCT=koloa_thp_sq signoff)
============ ================ ===========================================

The release run rebuilt both final DEFs byte for byte first (make
layout-same printed OK for each). The generator, the protocol and the
checks are those of release 2.2 (run record Release 2.2 Scan Test), run
with seed 2201, four threads and the random second flush.

2. Chains
=========

The memory test adds 197 registers in the controller, one read_select_q in
each wrapper and the start request of the register file, so the block has
6,807 scan flops against 6,599. The stitcher kept each domain's chains
balanced, and on both layouts chains 0 to 4 hold 1,066 cells and chain 5
holds 1,063. The chain lengths traced in both final netlists by make stil
are given in the table below against the released layouts.

======== ============ ==================== ==================== ====================
Chain    Clock        release 2.0          release 2.1          2.3, both products
======== ============ ==================== ==================== ====================
0 to 5   core_clk     1,030 to 1,031       1,023 to 1,038       1,063 to 1,066
6        rpt_clk      272                  272                  272
7        axi_clk      142                  142                  142
all                   6,599                6,599                6,807
======== ============ ==================== ==================== ====================

A load now takes 1,066 shift cycles, 35 more than on release 2.0 and 28
more than on release 2.1. On each layout the chains of the protocol equal
the stitching traced in the netlist and the flow's chain report, chain by
chain.

3. Scan Patterns
================

make atpg ran on each final netlist. Its coverage in the count of release
2.2, and in the second count that keeps in the denominator the faults at a
macro input (UI), behind a macro output (UM) and held by test_mode or
scan_en (UC), is given in the table below against release 2.2. The release
2.2 figures are those of the run record Release 2.2 Scan Test.

=================================== =========== =========== =========== ===========
Figure                              koloa_thp   koloa_thp   koloa_thp   koloa_thp
                                    2.0         2.3         _sq 2.1     _sq 2.3
=================================== =========== =========== =========== ===========
test coverage, collapsed            97.03%      97.656%     97.12%      97.694%
test coverage, uncollapsed          97.02%      97.688%     97.48%      98.041%
UI, UM and UC kept, collapsed       94.815%     95.454%     94.910%     95.442%
UI, UM and UC kept, uncollapsed     \-          93.721%     \-          93.646%
fault coverage, collapsed           91.03%      91.699%     91.08%      91.601%
=================================== =========== =========== =========== ===========

Both layouts stay over the 97% of the specification in the first count.
The summary of koloa_thp reads:

.. code-block:: text

   test_coverage_collapsed     97.656 %
   fault_coverage_collapsed    91.699 %
   test_coverage_collapsed_with_blocked    95.454 %

The faults of each class, uncollapsed and collapsed, are given in the
table below.

======================================  ==================  ==================
Class                                   koloa_thp           koloa_thp_sq
======================================  ==================  ==================
detected in capture (DS)                261,169 / 173,332   252,316 / 169,568
detected by the reset procedure (DR)    1,427 / 1,134       1,347 / 1,109
detected by the chain test (DC)         65,294 / 56,607     61,557 / 55,834
untestable, behind a tie (UT)           7,094 / 6,784       7,099 / 6,779
untestable, no observation (UO)         4,014 / 2,994       4,014 / 2,994
untestable, at a macro input (UI)       11,484 / 4,400      11,496 / 4,412
untestable, behind a macro output (UM)  2,532 / 960         3,412 / 960
untestable, held by test_mode (UC)      190 / 100           182 / 99
redundant (RE)                          168 / 135           204 / 177
aborted (AB)                            0 / 0               1 / 1
not detected (ND)                       7,760 / 5,546       6,298 / 5,346
all faults                              361,132 / 251,992   347,926 / 247,279
======================================  ==================  ==================

The not-detected faults fell from 6,847 to 5,546 on koloa_thp and from
6,537 to 5,346 on the derivative (collapsed). The group that needs a known
value at an SRAM output held 1,684 faults on release 2.0 and now holds
about 2 in each wrapper. Each capture register now has its own clock gate,
enabled by the scanned capture_q, so a pattern that loads capture_q with 0
keeps the loaded rd_data through capture, and the read logic behind it no
longer waits for the macro. This reading was not traced fault by fault.
The faults held by test_mode rose from 18 to 100 and 99. All of them are
blocked by test_mode, and those looked at on the derivative sit in the
quiet terms of the start, which the test_mode term of the accept blocks in
capture. The not-detected faults are listed by reason in the table below,
as the summaries give them.

================================================================ ========= ============
Reason (collapsed)                                               koloa_thp koloa_thp_sq
================================================================ ========= ============
held in capture, changes shifting, no flush shows a difference   4,190     4,068
changes shifting, no flush shows a known difference              1,324     1,247
a test needs a value at an SRAM output                           18        20
a test needs a value at an SRAM output or a scan input           2         0
no capture test, effect reaches a reset or clock pin             12        11
SAT conflict limit hit (aborted, class AB)                       0         1
================================================================ ========= ============

The patterns and their test time at 25 MHz are given in the table below.

===================== =========== =========== =========== ===========
Figure                koloa_thp   koloa_thp   koloa_thp   koloa_thp
                      2.0         2.3         _sq 2.1     _sq 2.3
===================== =========== =========== =========== ===========
flush                 2           2           2           2
capture_core          2,025       2,289       1,905       2,058
capture_report        119         102         114         117
reset                 1           1           1           1
all patterns          2,147       2,394       2,022       2,178
tester cycles         2,216,736   2,555,465   2,101,897   2,324,993
test time             88.7 ms     102.2 ms    84.1 ms     93.0 ms
generator run time    282 s       266 s       314 s       270 s
===================== =========== =========== =========== ===========

The test time grows with the longer chains and the added patterns. The
MD5 sums of patterns.txt are b100571cce5e8cca29772139... (koloa_thp) and
4899fc716d355a0267c3092a... (koloa_thp_sq). The release run repeated the
derivative's run, and its pattern and fault files are byte for byte those
of the record run.

4. Test Views and the Gate-Level Check
======================================

make stil wrote the protocol and patterns of each layout in STIL and read
them back. On the derivative the report reads:

.. code-block:: text

   read-back: 43572 records of 2178 patterns, interchange 43572 records of 2178             PASS
   tester model: 11 of 2179 load_unload calls, 1066 shifts, load and unload as interchanged PASS

make patterns simulated each final netlist with the kit's cell and SRAM
models through the scan ports, in the cycle of the protocol. The figures
are given in the table below against release 2.2.

===================== ======== ========= ============== ========== ==========
Layout                Patterns Serially  Bits compared  Mismatches Simulation
===================== ======== ========= ============== ========== ==========
release 2.0           2,147    7         14,049,413     0          about 2 min
release 2.1           2,021    6         13,225,882     0          about 2 min
koloa_thp, 2.3        2,394    7         16,155,489     0          89 s
koloa_thp_sq, 2.3     2,178    7         14,704,593     0          82 s
===================== ======== ========= ============== ========== ==========

make patterns-untestable passed one sampled fault of each class UT, UO, UI,
UM, UC and RE through every pattern on each layout, and none was detected.
On koloa_thp it printed:

.. code-block:: text

   fault_0: not detected by any pattern: u_rot0a.data_q[39]$_DFF_P_/RESET_B stuck-at-1 UT (input tied to 1)
   fault_1: not detected by any pattern: spare_set.spare_c33.spare_nand2_1/A stuck-at-1 UO (input tied to 1)
   fault_2: not detected by any pattern: u_inbuf0.u_macro/A_BM[41] stuck-at-0 UI (input tied to 0)
   fault_3: not detected by any pattern: rebuffer18313/X stuck-at-0 UM (output net net18077 driven to 0)
   fault_4: not detected by any pattern: _36778_/Y stuck-at-1 UC (output net _01744_ driven to 1)
   fault_5: not detected by any pattern: _41424_/C stuck-at-0 RE (input tied to 0)

The failing cases of the scan test (make atpg-unit, atpg-fails,
stil-fails, patterns-fails and patterns-untestable-fails) failed as they
must on the derivative's final netlist in the release run. On koloa_thp
the release run makes them after its 160 MHz sign-off, and their result is
given in the run record Release 2.3 Sign-Off.

5. Gate-Level Memory Test
=========================

make mbist-gate runs the memory test on the final netlist with the kit's
cell and SRAM models at the core period of the grade, starts it over AXI
and polls MBIST_STATUS until DONE. The results are given in the table
below.

============ ======= ====== ============ ==================== ===========
Layout       Grade   Result BUSY cycles  Start write to DONE  At 7.142 ns
============ ======= ====== ============ ==================== ===========
koloa_thp    140 MHz PASS   97,350       97,368 cycles        695.402 us
koloa_thp_sq 140 MHz PASS   97,350       97,368 cycles        695.402 us
============ ======= ====== ============ ==================== ===========

The run of koloa_thp at 140 MHz reads:

.. code-block:: text

   result  status 0x00000002  busy 0  done 1  rejected 0  fail 0  fail_macro 0x000  diag 0x00000000  ...  busy_cycles 97350
   start write to done read 97368 core cycles, 8113 polls, 695.402 us at 7.142 ns

The run of koloa_thp at 160 MHz follows the 160 MHz sign-off of the
release run, and its result is given in the run record Release 2.3
Sign-Off. An earlier netlist of the candidate RTL passed at 160 MHz (run
record Release 2.3 Memory Test).

The release run repeated the derivative's run at 140 MHz with the same
result. Every run counts the 97,350 busy cycles of the specification.

6. Failing Cases of the Memory Test
===================================

make mbist-gate-fails runs the memory test where it must fail, and each
case must end with the diagnosis in the table below.

============ ====================================== ==========================
Case         Fault                                  Expected result
============ ====================================== ==========================
cell_inbuf0  array cell of u_inbuf0 held            macro 0, address 0, bit 0,
                                                    element 2
cell_fbb     array cell of u_fbb held               macro 9, address 200,
                                                    bit 33, element 1
din_rot1a    A_DIN[29] of u_rot1a tied to 0         macro 6, address 0,
                                                    bit 29, element 2
addr_est1    A_ADDR[3] of u_est1 tied to 1          macro 3, address 8, bit 0,
                                                    element 1
wen_fbb      A_WEN of u_fbb tied to 1               macro 9, address 0, bit 0,
                                                    element 1
cycles       good netlist, one busy cycle more      error on the BUSY count
             expected
============ ====================================== ==========================

On the final netlist of koloa_thp_sq every case failed as it must, in the
release run of commit f69868f:

.. code-block:: text

   cell_inbuf0: failed as it must: FAIL_MACRO 0x001, DIAG macro 0 (u_inbuf0 is 0) address 0 bit 0 element 2
   cell_fbb: failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 200 bit 33 element 1
   din_rot1a: failed as it must: FAIL_MACRO 0x040, DIAG macro 6 (u_rot1a is 6) address 0 bit 29 element 2
   addr_est1: failed as it must: FAIL_MACRO 0x008, DIAG macro 3 (u_est1 is 3) address 8 bit 0 element 1
   wen_fbb: failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 0 bit 0 element 1
   error  cycle 97544  BUSY high for 97350 core cycles, expected 97351
   cycles: failed as it must

The release run makes the same cases on koloa_thp after its 160 MHz
sign-off, and their result is given in the run record Release 2.3
Sign-Off. The case with A_WEN of u_fbb tied high ran here for the first
time at gate level, and it fails at the first read of element 1, as
in the fault bench (run record Release 2.3 Memory Test).

7. Memory-Blocked Faults
========================

make mbist-sample draws 40 collapsed faults of classes UI and UM from the
scan fault list of the same netlist (seed 23), ties each in a copy of the
netlist and runs the memory test on it, with the arrays filled with seeded
words at time 0. A fault is detected when the test ends with FAIL set. The
results are given in the table below.

======================= =============== =============== ===============
Figure                  earlier layout  koloa_thp       koloa_thp_sq
======================= =============== =============== ===============
population (UI, UM)     \-              5,360           5,372
UI detected             12 of 32        15 of 36        16 of 35
UM detected             8 of 8          4 of 4          5 of 5
all detected            20 of 40        19 of 40        21 of 40
======================= =============== =============== ===============

The earlier layout is a netlist of the candidate RTL (run record Release
2.3 Memory Test). The detected faults are listed by kind in the table
below. The pins of the bit mask are tied high and the data and address pins
are driven by the wrappers, but in scan nothing observes them, so they
count as UI.

========================================= ============ ============
Fault                                     koloa_thp    koloa_thp_sq
========================================= ============ ============
A_BM stuck at 0                           3            6
A_DIN or A_ADDR stuck at 0 or 1           4            1
buffers on macro input nets               8            9
buffers and capture pins behind outputs   4            5
all detected                              19           21
========================================= ============ ============

Every detected fault whose site names a macro failed at that macro alone,
for example on koloa_thp:

.. code-block:: text

   fault_04  u_fbb.u_macro/A_DIN[10]          sa0    UI     yes       0x200       9/0/10/2  yes        FAIL set  3
   fault_10  u_est1.rd_data[5]$_DFF_P_/D      sa0    UM     yes       0x008       3/0/5/2   yes        FAIL set  3

The faults not detected are pins of the tied BIST port (A_BIST_DIN,
A_BIST_BM, A_BIST_ADDR, A_BIST_REN, A_BIST_WEN and A_BIST_CLK), 18 on
koloa_thp and 14 on the derivative, and bit-mask pins stuck at 1, the
value that they are tied to, 3 and 5. The sample adds nothing to either
coverage figure of section 3. Its faults keep their classes UI and UM in
the scan fault list and in both counts.

8. Power of a Memory-Test Run
=============================

make power-mbist dumps the test of one macro (u_rot0a, the fifth of the
order, 9,735 core cycles from busy cycle 38,940) from the gate-level memory
test at 140 MHz and times it with the typical parasitics of sign-off, as
the idle power is read. The figures are given in the table below beside
the workload power of the record runs of the final layouts.

============================== ============ ============ ============ ============
Group                          koloa_thp    koloa_thp    koloa_thp_sq koloa_thp_sq
                               memory test  workload     memory test  workload
============================== ============ ============ ============ ============
sequential                     11.467 mW    20.010 mW    11.427 mW    20.019 mW
clock                          6.726 mW     9.018 mW     6.577 mW     8.895 mW
combinational                  0.512 mW     7.959 mW     0.464 mW     8.070 mW
macro                          0.905 mW     1.129 mW     0.905 mW     1.128 mW
total                          19.609 mW    38.116 mW    19.372 mW    38.113 mW
============================== ============ ============ ============ ============

A memory-test run draws about half the workload power, as the block is
quiet during the test and one macro is accessed at a time. The koloa_thp
figure comes from make power-mbist on the final layout of the work tree
(final DEF 7db622ea...) with the record run's parasitics, and the
derivative's from the same target on its final layout.

9. Not Checked
==============

The memory test does not reach the faults behind the tied BIST port or
the bit mask stuck at its tied value, and no functional test reaches them
either. They stay in classes UI and UM. A_MEN and A_REN stuck at 1 change
no function of the kit's model and are listed as undetectable (run record
Release 2.3 Memory Test).

Every gate-level run is a zero-delay simulation. The memory test at speed
rests on sign-off's timing, and the static IR drop of a memory-test run
was not analysed.

Each sample is 40 faults of about 5,400 (5,360 on koloa_thp and 5,372
on the derivative), so its share of detected faults is an estimate for
the whole population and no more.

The chain-test credits rest on the generator's own simulation, and the
gate-level check confirms a sample of them, not every one, as in release
2.2. make atpg was repeated on the derivative only.

