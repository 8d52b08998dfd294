..
   -----------------------------------------------------------------------------
   33_release_2_3_signoff.rst    Release run of release 2.3
   -----------------------------------------------------------------------------

=================================
Run 33: Release 2.3 Sign-Off
=================================

1. Run
======

Release 2.3 adds the memory test of the ten SRAMs and signs off both
rebuilt layouts in func, shift and capture. The release run was made from a
clean clone of commit f69868f with the locked limits beside it:

.. code-block:: text

   git clone <repository> clone && cd clone      commit f69868f
   make release-2-3

make release-2-3 built both products side by side from RTL to GDS, each in
its own build folder, and held each final DEF to the MD5 of its record run
(make layout-same). It then ran make signoff with SIGNOFF_ARGS=--release for
each product: the hand-off views with their read-back and their comparison
with the signed-off layout, a whole sign-off run with the release bars
(koloa_thp and koloa_thp_160 on one layout, koloa_thp_sq on its own), and
every own check, among them the scan test (make atpg, stil, patterns,
patterns-untestable) and the gate-level memory test (make mbist-gate at
each grade and mbist-sample). Last it ran the failing cases of the scan
test and of the memory test (make scan-test-fails). The release run took 76 minutes at the default
thread counts (75 min 32 s) and exited with status 2, because one own
check failed on both products (section 4).

2. Layouts
==========

Both final DEFs came out byte for byte those of the record runs (run
record Release 2.3 Layouts):

.. code-block:: text

   .../build/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK
   .../build/koloa_thp_sq/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK

The MD5 sums are 7db622ea04de5c01112c11fb2bbcf11f (koloa_thp) and
837e75ef61a9693fb0c9d64f5a131841 (koloa_thp_sq).

3. Sign-Off
===========

Each whole run ended as follows:

.. code-block:: text

   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of the three runs, which the record check compared with
runs/signoff.csv, are given in the table below.

==================  ============  =============  ============
Figure              koloa_thp     koloa_thp_160  koloa_thp_sq
==================  ============  =============  ============
setup slack, ns     +1.069        +0.177         +0.699
hold slack, ns      +0.044        +0.044         +0.041
power, mW           38.116        43.200         38.113
timed endpoints     45,999        45,999         45,999
exceptions          12            12             12
excepted endpoints  252           252            252
==================  ============  =============  ============

4. Own Checks
=============

Every own check passed on both products but one, the clock-path slew
(make check-clock-slew), which found pins over the limit of 0.15 ns at the
slow corner in func, shift and capture on both layouts, as the record runs
had (run record Release 2.3 Layouts, section 6):

.. code-block:: text

   koloa_thp     worst 0.179 ns against 0.150 ns at clkbuf_2_2__f_sram_clk/A, 7 pins
   koloa_thp_sq  worst 0.178 ns against 0.150 ns at clkbuf_leaf_31__00559_/A, 2 pins

The table below gives the figures of the other own checks.

=====================================  ==========================  ==========================
Check                                  koloa_thp                   koloa_thp_sq
=====================================  ==========================  ==========================
hold-buffer area                       2.25% of cell area          1.86%
AXI against core skew, 1,416 pairs     -0.096 to 0.092 ns, 0 over  -0.046 to 0.051 ns, 0 over
                                       (also within 0.125 ns at
                                       160 MHz)
final utilization                      60.09%                      70.78%
spare clusters                         197.4 um, 0x03, 671 of 671  196.9 um, 0x03, 671 of 671
hand-off LEF against its reference     341 of 341 pins equal       341 of 341 pins equal
scan shift, outputs after reset        pass                        pass
=====================================  ==========================  ==========================


5. Scan and Memory Tests
========================

The scan test and the gate-level memory test of each layout, as the
release run made and checked them, are given in the table below (run
record Release 2.3 Scan and Memory Tests has their detail).

=====================================  ==========================  ==========================
Figure                                 koloa_thp                   koloa_thp_sq
=====================================  ==========================  ==========================
test coverage, collapsed               97.66%                      97.69%
with blocked faults kept               95.45%                      95.44%
patterns, test time at 25 MHz          2,394, 102.2 ms             2,178, 93.0 ms
patterns MD5                           b100571c...                 4899fc71...
gate-level pattern check               16,155,489 bits, 0 off      14,704,593 bits, 0 off
memory test, 140 MHz                   pass, 97,350 busy cycles    pass, 97,350 busy cycles
memory test, 160 MHz                   pass, 97,350 busy cycles    no such grade
memory-blocked sample detected         19 of 40                    21 of 40
=====================================  ==========================  ==========================

Every failing case of the scan test (make atpg-unit, atpg-fails,
stil-fails, patterns-fails and patterns-untestable-fails) and of the memory
test (make unit-mbist-fails and mbist-gate-fails) failed as it must on both
products. The gate-level memory test's cases came out as follows on
koloa_thp, and the same on the derivative:

.. code-block:: text

   cell_inbuf0: failed as it must: FAIL_MACRO 0x001, DIAG macro 0 (u_inbuf0 is 0) address 0 bit 0 element 2
   cell_fbb: failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 200 bit 33 element 1
   din_rot1a: failed as it must: FAIL_MACRO 0x040, DIAG macro 6 (u_rot1a is 6) address 0 bit 29 element 2
   addr_est1: failed as it must: FAIL_MACRO 0x008, DIAG macro 3 (u_est1 is 3) address 8 bit 0 element 1
   wen_fbb: failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 0 bit 0 element 1
   cycles: failed as it must

The patterns came out byte for byte those of the derivative's record run
(MD5 4899fc71...), and koloa_thp's record run made none, since its own
checks ran only in the release run.

6. Not Run
==========

- make own-checks-fails was not run on the final layouts (README, Open
  items).
- The kit's extra DRC rules ran once on each final layout in runs of their
  own, before the release run, and not in it (run record Release 2.3
  Layouts).
- The clock-path slew stays over its limit at the slow corner, so the
  release run's own checks did not all pass, and make release-2-3 exited
  with status 2 for that check alone.
