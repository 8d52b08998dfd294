..
   -----------------------------------------------------------------------------
   29_release_2_2_signoff.rst    Release run of release 2.2
   -----------------------------------------------------------------------------

=================================
Run 29: Release 2.2 Sign-Off
=================================

1. Run
======

Release 2.2 signs off both layouts in func, shift and capture and delivers
their scan test. The release run was made from a clean clone of commit
10cc305 with the locked limits beside it:

.. code-block:: text

   git clone <repository> clone && cd clone      commit 10cc305
   make release-2-2

make release-2-2 built both products side by side from RTL to GDS, each in
its own build folder, and held each final DEF to the MD5 of its release
(make layout-same). It then ran make signoff with SIGNOFF_ARGS=--release for
each product: the hand-off views with their read-back and their comparison
with the signed-off layout, a whole sign-off run with the release bars
(koloa_thp and koloa_thp_160 on the layout of release 2.0, koloa_thp_sq on
that of release 2.1), and every own check, the scan test among them (make
atpg, stil, patterns and patterns-untestable). Last it ran the failing cases
of the scan test (make scan-test-fails). The release run took 77 minutes at
the default thread counts and exited with status 0.

2. Layouts
==========

Both final DEFs came out byte for byte those of their releases:

.. code-block:: text

   .../build/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK
   .../build/koloa_thp_sq/backend/orfs/results/ihp-sg13g2/koloa_thp/eco/6_final.def: OK

The MD5 sums are 6da5d5f4fe319be1e385ec26503995d4 (release 2.0) and
cfed14f67a60293f07dce96a002e2a24 (release 2.1).

3. Sign-Off
===========

Each whole run ended as follows, with the capture mode timed at every
corner beside func and shift:

.. code-block:: text

   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS koloa_thp_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of the three runs, which the record check compared with
runs/signoff.csv, are given in the table below.

==================  ============  =============  ============
Figure              koloa_thp     koloa_thp_160  koloa_thp_sq
==================  ============  =============  ============
setup slack, ns     +1.176        +0.284         +0.857
hold slack, ns      +0.031        +0.031         +0.055
power, mW           40.771        46.202         40.665
timed endpoints     44,421        44,421         44,421
exceptions          12            12             12
excepted endpoints  252           252            252
==================  ============  =============  ============

4. Scan Test
============

The scan test of each layout, as the release run made and checked it, is
given in the table below.

=====================================  ==========================  ==========================
Figure                                 koloa_thp (release 2.0)     koloa_thp_sq (release 2.1)
=====================================  ==========================  ==========================
netlist MD5                            41430c0603650f730fe2609c... b055fb30fcd30beb27a5baf7...
faults, uncollapsed / collapsed        351,800 / 245,287           341,046 / 242,265
test coverage, collapsed               97.025%                     97.123%
test coverage, uncollapsed             97.018%                     97.480%
fault coverage, collapsed              91.026%                     91.078%
patterns (flush, core, report, reset)  2,147 (2, 2,025, 119, 1)    2,022 (2, 1,905, 114, 1)
generator run time                     310 s                       328 s
gate-level check                       2,147 patterns, 14,049,413  2,022 patterns, 13,232,481
                                       bits, 0 mismatches, 110 s   bits, 0 mismatches, 99 s
STIL read-back                         PASS                        PASS
=====================================  ==========================  ==========================

The MD5 sums of the files that the release run wrote are listed below. Both
pattern files equal those of the working runs (run record Release 2.2 Scan
Test).

.. code-block:: text

   4ee47859fcc4c66de61808b2e92a5a53  build/atpg/patterns.txt
   44143cd22e527226771dab8919a348cd  build/atpg/faults.txt
   d12608d085ae563e34614081bd58cbb4  build/stil/koloa_thp_protocol.stil
   4f92cc71236ef0929945aa12fb509b64  build/stil/koloa_thp_patterns.stil
   d2a3be454231201e8ec38b686f121205  build/koloa_thp_sq/atpg/patterns.txt
   2a028575f53be52c53d38efb52e21452  build/koloa_thp_sq/atpg/faults.txt
   79add90657f85544007fc0307513df54  build/koloa_thp_sq/stil/koloa_thp_sq_protocol.stil
   ee19311aee20d00f848f8ab883b57f57  build/koloa_thp_sq/stil/koloa_thp_sq_patterns.stil

The generator's summary of the release run counts 2,216,734 and 2,101,895
tester cycles. The commit after the release commit counts the setup cycle
and the third cycle of the reset procedure as the STIL writer does, which
gives 2,216,736 and 2,101,897 (88.7 and 84.1 ms at 25 MHz). No pattern
changed.

The failing cases of the scan test failed as they must on both layouts. On
the derivative, make patterns-fails drew five detected faults with seed 27,
and the simulation caught each at the pattern and cell that the generator
named:

.. code-block:: text

   fault_0: mismatch  pattern 2  chain 4  cell 660  u_factor.u_cordic.y[156]$_DFF_P_  expected 1  seen 0
   fault_1: mismatch  pattern 1336  chain 5  cell 743  u_regs.scratch_q[6]$_DFFE_PP0P_  expected 0  seen 1
   fault_2: mismatch  pattern 0  chain 2  cell 1030  u_rotate.out_sat$_DFF_PP0_  expected 1  seen 0
   fault_3: mismatch  pattern 3  chain 0  cell 954  u_cancel.carry_im_q[10]$_DFF_P_  expected 0  seen 1
   fault_4: mismatch  pattern 2  chain 1  cell 59  u_rotate.g_cmac[1].u_cmac.sum_im_q[10]$_DFF_P_  expected 0  seen 1
   undriven: mismatch  pattern 2  chain 5  cell 886  u_factor.u_cordic.y[284]$_DFF_P_  expected 0  seen x
   flipped: mismatch  pattern 2  chain 5  cell 405  u_factor.u_cordic.x[218]$_DFF_P_  expected 1  seen 0

The three detected faults come from the capture procedures, one from the
reset procedure (fault_1, a RESET_B stuck at 1) and one from the chain test
(fault_2, an SCE stuck at 0). make patterns-untestable passed one sampled
fault of each untestable kind and one redundant fault through every
pattern, and its failing case caught a detected fault relabelled
untestable. make stil-fails rejected its four bad copies, make atpg-fails
its three bad inputs, and make atpg-unit placed all 105 faults of the unit
netlist in their classes.

On release 2.0 the same draw with seed 27 gave five other faults, each
caught at its named place, among them a chain-test fault (the Q of
u_factor.regs[207] stuck at 1, at pattern 0, chain 3, cell 1029) and a
reset-procedure fault (pattern 1440, chain 5, cell 1022). The undriven
output showed x at pattern 2, chain 5, cell 994, and the flipped bit was
caught at pattern 2, chain 5, cell 397.

5. Not Run
==========

The failing cases of the other own checks (make own-checks-fails) are not
part of the release run. After it, make own-checks-fails ran on the working
build of each product, whose final DEFs carry the same MD5 sums, from the
code of commit 5329c17, and every case in it failed as it must on both
products: the scan shift, reset, hold-area, skew and slew cases (func and
capture), the 17 faults of the view read-back, the spare cells, the LEF,
and the scan test's cases. It took about 60 minutes for each product.
The kit's extra DRC rules were not run,
since neither final layout changed.
