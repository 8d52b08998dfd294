..
   -----------------------------------------------------------------------------
   28_release_2_2_scan_test.rst    Stuck-at patterns and their checks
   -----------------------------------------------------------------------------

=================================
Run 28: Release 2.2 Scan Test
=================================

1. Generator
============

No installed tool generates stuck-at patterns for a netlist of 51,000
cells. The synthesis, layout, simulation and equivalence tools have no
pattern generator. The machine's notes record that the open generator fault
had not finished 2,700 cells after 4 minutes, and that ABC's &fftest made 49
patterns in 200 s at 14,000 cells. Neither was tried again here. The project therefore has its own generator
(scripts/atpg.py): a three-valued fault simulator in C++ that runs 64
patterns at once, random patterns with a fixed seed, then a SAT search on
each remaining fault's cone, and a sequential simulation of the chain test
as the tester applies it (Koloa-THP Specification, section 11.5). It ran
on the final netlists of release 2.0 and release 2.1, which are byte for
byte those of the released layouts, with seed 2201 at four threads:

.. code-block:: text

   make atpg                        release 2.0
   make PRODUCT=koloa_thp_sq atpg   release 2.1

2. Attempts at 97% Test Coverage
================================

The first classification counted 8,708 collapsed faults on the scan enable
(the flops' SCE pins stuck at 0 and the scan_en buffer tree) as untestable,
held by the constant scan_en of capture. That was wrong. Such a fault
breaks the shift, which the test includes, so it is testable and may only
be counted as detected where a simulation of the shift shows it. Its chain
test credits came from one frame with every flop unknown, and faults that
stop a clock were named at cell 0, where a simulation shows X.

The second attempt simulated the flush cycle by cycle, three-valued, from
every flop unknown, through its load and the next pattern's load, with 64
faulty machines at once. A fault is detected by the chain test only at a
strobe where the faulty machine shows the known opposite of the known good
value. A fault that leaves one or two flops in an unknown state is tried
over their power-up values and is credited only if every value fails. The
first version of this simulation did not finish in 8 minutes, because every
group of 64 faults evaluated the scan cones of all 6,599 flops in each of
2,062 cycles. Simulating the good machine once and each group only where it
differs from it brought the run to about 4 minutes. The untestable class of
the scan enable fell from 8,708 to 18 faults, and the test coverage of
release 2.0 fell to 96.92%, 188 faults under the target.

Most of the remaining shift faults are flops near the scan input whose SCE
is stuck at 0. They take their functional input through the whole flush,
and the bits that they shift out are strobed while most of the state is
still unknown. The third attempt adds a second flush, loaded over the known
state that the first one leaves, with pseudo-random data from the seed and
the chain number. It recovered 244 of those faults on release 2.0. A second
flush of the complement data recovered 122 and lost 6, so the random one
was kept.

The figures of the three attempts on release 2.0 (collapsed faults) are
given in the table below.

==============================  ===========  ===========  ===========
Figure                          Attempt 1    Attempt 2    Attempt 3
==============================  ===========  ===========  ===========
Detected by the chain test      49,973       54,045       54,289
Held by test_mode or scan_en    8,708        18           18
Redundant                       901          141          141
Not detected                    1,713        7,091        6,847
Test coverage                   99.22%       96.92%       97.03%
==============================  ===========  ===========  ===========

Attempt 1 is not a valid figure, and it is listed only to show what the
misclassification hid. Redundant faults fell from 901 to 141 because a
fault that no capture can detect, but that changes the shift, is not
redundant.

3. Result
=========

The classes of both layouts are given in the table below, uncollapsed and
collapsed.

=====================================  ==================  ==================
Class                                  release 2.0         release 2.1
=====================================  ==================  ==================
detected in capture                    253,475 / 167,988   246,542 / 165,546
detected by the reset procedure        1,248 / 999         1,236 / 995
detected by the chain test             60,610 / 54,289     59,758 / 54,110
untestable, behind a tie               6,968 / 6,667       6,974 / 6,661
untestable, no path to an observation  4,014 / 2,994       4,014 / 2,994
untestable, at a macro input           13,288 / 4,386      12,504 / 4,388
untestable, behind a macro output      2,320 / 958         1,908 / 891
untestable, held by test_mode          20 / 18             20 / 18
redundant                              166 / 141           140 / 125
aborted                                0 / 0               0 / 0
not detected                           9,691 / 6,847       7,950 / 6,537
all faults                             351,800 / 245,287   341,046 / 242,265
test coverage                          97.02% / 97.03%     97.48% / 97.12%
fault coverage                         89.63% / 91.03%     90.17% / 91.08%
=====================================  ==================  ==================

The patterns and their test time at 25 MHz are given in the table below.

=====================  ===========================  ===========================
Figure                 release 2.0                  release 2.1
=====================  ===========================  ===========================
flush                  2                            2
capture_core           2,025                        1,905
capture_report         119                          114
reset                  1                            1
tester cycles          2,216,736                    2,101,897
test time              88.7 ms                      84.1 ms
run time               282 s                        314 s
patterns.txt MD5       4ee47859fcc4c66de61808b2...  d2a3be454231201e8ec38b68...
=====================  ===========================  ===========================

A repeat run gave byte-identical pattern and fault files on both layouts.
The 6,847 faults that release 2.0 leaves undetected are listed by cause in
the table below.

===========================================================  ======
Cause                                                        Faults
===========================================================  ======
changes the shift, but no flush shows a known difference     4,378
needs a known value at an SRAM output                        1,684
other shift-path faults with no known difference             773
reaches only a reset or clock pin in capture                 12
===========================================================  ======

Of the first group, 559 are SCE faults of flops whose D and SCD pins are on
one net, which no test can detect. They are counted as not detected, since
the generator does not prove them redundant. The SRAM group sits in the
read-data logic of the ten SRAM wrappers, and a test point on each read
path would be needed to test it (not in release 2.2).

4. Test Views and the Gate-Level Check
======================================

make stil wrote the protocol and the patterns of each layout in STIL and
read them back: the chains of the protocol equal the stitching traced in
the final netlist and the flow's chain report, chain by chain, and the
patterns read back record for record. make stil-fails rejected two cells
swapped, a wrong scan-out port, a swapped chain report and one flipped load
bit.

make patterns simulated the final netlist with the kit's cell models and
the SRAM models, through the scan ports in the protocol's cycle. The
figures are given in the table below.

==============  ========  ============  ===============  ==========  ==========
Layout          Patterns  Shifted       Bits compared    Mismatches  Simulation
==============  ========  ============  ===============  ==========  ==========
release 2.0     2,147     7 serially    14,049,413       0           about 2 min
release 2.1     2,021     6 serially    13,225,882       0           about 2 min
==============  ========  ============  ===============  ==========  ==========

The release 2.1 row is from the patterns of attempt 2 (one flush). The
release run simulated attempt 3's 2,022 patterns of release 2.1 with 0
mismatches (run record Release 2.2 Sign-Off). One run of release 2.0
shifted all 2,146 patterns of attempt 2 serially, 2,215,705 tester cycles
with 0 mismatches, in 646 s.
make patterns-fails failed as it must on five sampled detected faults, each
at the pattern and cell that the generator named, on a cell output left
undriven in front of a compared flop, which showed X, and on one flipped
expected bit. make patterns-untestable passed six sampled untestable and
redundant faults through every pattern, and failed on a detected fault
relabelled untestable.

5. Not Checked
==============

The chain-test credits rest on the generator's own simulation, and the
gate-level check confirms a random sample of them, not every one. The
second flush has no case of its own in the generator's unit netlist. The
X treatment of the generator is pessimistic, so some faults that the kit's
models would show stay not detected. The margin over the target is 57
collapsed faults on release 2.0.
