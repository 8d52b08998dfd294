..
   -----------------------------------------------------------------------------
   30_release_2_3_memory_test.rst    Memory test RTL and its tests
   -----------------------------------------------------------------------------

=================================
Run 30: Release 2.3 Memory Test
=================================

1. Design as Built
==================

The memory test of release 2.3 (Koloa-THP Specification, section 6.1) is
the unit thp_mbist and a test path in each of the ten SRAM wrappers. The
RTL described here is that of commit b51e225. The controller runs March C-
on a solid and on a checkerboard background, then a word element of 18
operations at each address, one macro at a time, with one read or write in
every core cycle. A macro takes 9,728 operations and a drain of 7 cycles,
so BUSY is high for 97,350 core edges from the accepting edge, and the test
takes 97,351 edges from the edge that takes the START write. That is
0.695 ms at 140 MHz and 0.608 ms at 160 MHz. The parts of the design are
given in the table below.

===================== ============== ==========================================
Part                  Where          Content
===================== ============== ==========================================
controller            u_mbist        sequencer, request registers, compare
                                     pipeline, results, 197 registers
controller clock gate u_mbist.u_gate open in reset, at a start request and
                                     while BUSY is high
test requests         each thp_sram  multiplexers ahead of write_q, read_q,
                                     address_q and data_q, pattern expanded
                                     from two bits (V, K)
read select           each thp_sram  read_select_q, one cycle after
                                     test_select
read gates            each thp_sram  48 kit cells sg13g2_and2_2, rd_data AND
                                     read_select_q
capture clock gate    each thp_sram  u_capture_gate, enabled by capture_q
holds and quiet terms thp_sym_in,    start accepted only while the block is
                      thp_est_wr,    quiet, no word or beat taken during the
                      thp_seq,       test, both banks invalid at the start
                      thp_out
registers             thp_regs       MBIST_CTRL, MBIST_STATUS, MBIST_DIAG,
                                     revision 0x03
===================== ============== ==========================================

The first RTL of the memory test gated the read data with the select
straight from the controller, in a plain AND, kept the capture register on
the free clock, and drove the expected word on the data pins in a read. The tests and the first
layouts changed all four, as sections 2 to 4 give.

2. Write Enable Stuck at 1
==========================

The fault-injection bench (make unit-mbist) forces each functional pin of
each macro for a whole test. With the first RTL, A_WEN stuck at 1 passed in
all ten macros, and so did a simulation of the controller with ten wrappers
and the kit's functional SRAM model. Each run ended after 97,350 busy
cycles with MBIST_STATUS 0x00000002 and MBIST_DIAG 0x00000000.

In a test read the wrapper's data_q held the pattern of the read's own
expected word. A macro with A_WEN stuck at 1 turns every read into a write
of data_q, and because A_REN is also high the kit's model writes the word
through to its read register. The macro therefore stored and returned
exactly the expected word, and no choice of address or bit could show the
fault. In func the same fault rewrites a word at every read, so the part
would pass its test and fail in the field.

The controller now inverts test_value in a read, so the data pins carry the
complement of the expected word, and keeps the expected value in a register
of its own (expected_value) for the compare. The bench's reference run of
the algorithm was changed to the same data path. A read that becomes a write
now stores and returns the complement and fails at once:

.. code-block:: text

   CASE u_fbb    WEN_PIN stuck at 1     STATUS 0200000a DIAG 81090000  detected

The result of the fault in each macro is given in the table below.

=============================== ================= =================
Figure                          First RTL         Complement on read
=============================== ================= =================
macros failing with A_WEN at 1  0 of 10           10 of 10
MBIST_DIAG of u_fbb             0x00000000        0x81090000
first failing read              none              element 1,
                                                  address 0, bit 0
cycles with BUSY high           97,350            97,350
=============================== ================= =================

A good macro ignores A_DIN in a read, so the change leaves the function and
the test time as they were.

3. Read Select and Read Gates
=============================

The first layout of the 2.3 RTL (koloa_thp, flow constraints at 6.25 ns)
missed setup at global route on one group of paths: from test_select in the
controller through a channel, the AND in the wrapper and the OR of the ten
words to word_q. Each wrapper now registers its select in read_select_q,
reset to 0, and gates its read data with that register, so the compare path
starts in the channel. read_select_q follows test_select one cycle later,
and the drain of seven cycles already covers the extra cycle, so the test
time did not change.

The netlists of the first layouts also showed that synthesis had merged the
AND of each wrapper into the controller's OR tree. Its a22oi cells sat up to 290 um from the
capture registers, on rd_data nets that toggle with every functional read,
which is the loss that review finding R38 rules out (Koloa-THP Design
Review, section 11). The 48 gates of each wrapper are now instantiated kit
cells with a keep attribute (g_read_gate[b].u_gate). They were first of
drive 1. The layout's repair leaves the output net of a kept cell alone, and
one such net of u_est1 reached 313.9 fF at the slow corner against the
300 fF limit of drive 1, so the gates are now sg13g2_and2_2, which has the
same input capacitance and a limit of 0.6 pF. The figures before and after
are given in the table below.

========================================= ============== ===================
Figure                                    First RTL      Changed RTL
========================================= ============== ===================
worst setup slack at global route,        -0.615 ns      +0.276 ns
koloa_thp at 6.25 ns
worst path at global route                test_select    SRAM reads
                                          to word_q
read gates in the synthesized netlist     merged into    480, all kept
                                          the OR
========================================= ============== ===================

4. Read Capture Clock Gate and Power
====================================

The power bars of the release are 41.0 mW at 140 MHz and 46.9 mW at
160 MHz. The sign-off power checks of the rebuilt layouts (workload run,
typical corner) are given in the table below, against the released layouts.

============================================ ============ ============= ============
Layout                                       koloa_thp    koloa_thp_160 koloa_thp_sq
============================================ ============ ============= ============
release 2.0 and 2.1 (released)               40.771 mW    \-            40.665 mW
2.3 RTL, first layouts                       40.935 mW    46.416 mW     41.294 mW
2.3 RTL, kit read gates, free capture clock  41.728 mW    not run       40.838 mW
2.3 RTL, capture clock gate                  38.705 mW    not run       38.443 mW
final layouts, commit f69868f                38.116 mW    43.200 mW     38.113 mW
============================================ ============ ============= ============

The released figures are those of the run record Release 2.2 Sign-Off. Each
2.3 figure is from a sign-off run of the power and timing checks alone on
that layout, whose closing lines read, for the last row:

.. code-block:: text

   figures: power_mw=38.705 period_ns=7.142 setup_slack_ns=1.1659 hold_slack_ns=0.052368
   figures: power_mw=38.443 period_ns=7.142 setup_slack_ns=0.59057 hold_slack_ns=0.054841

Adding the read gates raised koloa_thp by 0.79 mW and lowered koloa_thp_sq
by 0.46 mW. The two products moved in opposite directions on the same
change, which points to the layouts rather than to the gates. The clock
trees of the rebuilt layouts varied by up to 0.8 mW from one layout to the
next (leaf buffers from 932 to 1,214, with a different mix of drives), more
than the 0.06 to 0.3 mW left under the bars. The workload
power by unit of the first koloa_thp_sq layout against release 2.1 (make
unit-power) is given in the table below. The memory test controller itself
drew 0.012 mW in 215 cells.

==================================== ============ ============
Unit                                 release 2.1  first 2.3
==================================== ============ ============
SRAM wrappers                        6.93 mW      7.13 mW
clock tree                           9.15 mW      9.52 mW
repair, hold and port buffers        1.06 mW      1.21 mW
total                                40.66 mW     41.29 mW
==================================== ============ ============

The 480 read capture registers drew about 2.8 mW, almost all of it at their
clock pins, because they loaded in every cycle while at most half of them
read. Each wrapper now clocks its capture register through a clock gate of
its own, u_capture_gate, enabled by capture_q, with scan_en as its test
enable. The register loads in the cycle after a read as before. The gate
saved about 2.3 mW and took both products well under the bar, where the
tree's variation no longer decides the result. read_select_q adds about
6 uW a wrapper at its clock pin. The block has 96 clock gates, 11 more than
release 2.2.

The row of the capture clock gate was measured with read gates of drive 1,
before commit b51e225. The final layouts are built with drive 2 and hold
the gates with dont_touch, and their row is from the record runs of the
final layouts (whole sign-off runs with --record, all three SIGNOFF PASS).
They are 2.9 mW, 3.7 mW and 2.9 mW under the bars.

5. Top-Level Testbench
======================

The bench list keeps twelve runs. Three of them take a memory test case
after their own test, as the table below gives. design.json and
design_160.json carry the same list.

=============================================== ================================================
Run                                             Memory test case
=============================================== ================================================
+test=sweep_axi,mbist_quiet                     a start rejected under each quiet condition
                                                and with test_mode high, REJECTED set and BUSY
                                                left at 0, and an accepted start followed by a
                                                core reset that clears every result
+test=sweep_rpt,mbist_good                      a whole test on good memories, a start while
                                                busy ignored, an AXI and a report reset during
                                                the test, sets that wait in the FIFO and the
                                                block running again on them
+test=axi_reset_symbol,mbist_straddle           a symbol word and a report set that straddle
+rpt_period_ns=15.0                             the start, each stored whole and precoded
                                                correctly after the test
=============================================== ================================================

Every check of the release 2.2 testbench stays. Eight lines changed, where
a line read ID or used 0x28 or 0x2C as an unmapped offset. They are listed
in the table below. MBIST_CTRL is not used as an unmapped write target,
because a write of ones to it starts the memory test.

.. list-table::
   :header-rows: 1
   :widths: 4 18 28 28 22

   * - No.
     - File
     - Release 2.2 line
     - Release 2.3 line
     - Reason
   * - 1
     - tb/koloa_thp_tb.sv
     - ``localparam logic [31:0] ID_VALUE = 32'h4B54_5002;``
     - ``localparam logic [31:0] ID_VALUE = 32'h4B54_5003;``
     - ID reports revision 0x03 through the revision ties
   * - 2
     - tb/koloa_thp_tests.svh
     - ``expect_register(8'h28, 32'h0, "unmapped 0x28");``
     - ``expect_register(8'h34, 32'h0, "unmapped 0x34");``
     - 0x28 is MBIST_CTRL, and 0x34 is the lowest unmapped offset
   * - 3
     - tb/koloa_thp_tests.svh
     - ``axi_write(8'h2C, 32'hFFFF_FFFF, 4'hF);``
     - ``axi_write(8'h34, 32'hFFFF_FFFF, 4'hF);``
     - 0x2C is MBIST_STATUS, so the write to an unmapped offset moves to
       0x34
   * - 4
     - tb/koloa_thp_tests.svh
     - ``expect_register(REG_SCRATCH, 32'hAB34_CD78, "SCRATCH after a write to 0x2C");``
     - ``expect_register(REG_SCRATCH, 32'hAB34_CD78, "SCRATCH after a write to 0x34");``
     - the message follows line 3
   * - 5
     - tb/koloa_thp_tests.svh
     - ``expect_register(8'h2C, 32'h0, "unmapped 0x2C after a write");``
     - ``expect_register(8'h34, 32'h0, "unmapped 0x34 after a write");``
     - the read-back follows line 3 to the unmapped offset
   * - 6
     - tb/koloa_thp_tests.svh
     - ``// Drop flags of SAT_FLAGS and revision 0x02``
     - ``// Drop flags of SAT_FLAGS and revision 0x03``
     - the title follows line 7
   * - 7
     - tb/koloa_thp_tests.svh
     - ``localparam logic [31:0] REVISION_2_ID = 32'h4B54_5002;``
     - ``localparam logic [31:0] REVISION_3_ID = 32'h4B54_5003;``
     - ID reports revision 0x03
   * - 8
     - tb/koloa_thp_tests.svh
     - ``expect_register(REG_ID, REVISION_2_ID, "ID of revision 0x02");``
     - ``expect_register(REG_ID, REVISION_3_ID, "ID of revision 0x03");``
     - ID reports revision 0x03

Every other change adds lines: the register names and constants of the
memory test, edge records for the framer and the return link, a monitor
that keeps sym_ready low after a memory test until a new set has been
delivered, reads of the three registers at their reset values, and the
three tests above.

Sign-off's design, bench, coverage and mutant checks ran on the RTL of
commit 2a86fc8 at 140 MHz, and its design and bench checks at 160 MHz. That
RTL differs from commit b51e225 only in the drive of the read gates. All
passed, with the figures in the table below.

=================================== =============================
Figure                              Result
=================================== =============================
bench, 140 and 160 MHz              17 of 17 items passed at each
core edges with BUSY high           97,350 (bench_mbist_cycles)
line coverage                       99.44%, 1,411 of 1,419
branch coverage                     99.46%, 556 of 559
mutants, all                        26 of 30 caught
mutants, control                    17 of 20 caught
=================================== =============================

The uncovered lines and branches are the fail path of thp_mbist (the
diagnosis load under ``if (failing)``), which only a faulty memory reaches.
Seven mutants survived. Four are in the new RTL, and each is killed or
explained as the table below gives. The other three are in thp_reset_ctrl
and thp_axi, which release 2.3 does not change.

============================================ ======================================================
Survivor                                     Reason and what kills it
============================================ ======================================================
thp_mbist, the value after                   the fail path, reached only with a faulty memory;
``if (!diag_valid)`` inverted                make unit-mbist checks the first failing read of every
                                             fault
thp_mbist, bit 0 of the constant in          the same path; make unit-mbist checks the bit of every
``first_bit = 6'(bit_index)`` inverted       diagnosis
thp_mbist, ``~draining_q`` inverted in       with no operation issued, a good memory passes; the
``issue``                                    mutant is in the list of make mbist-mutants and is
                                             killed there by the first injected fault
thp_sram, ``~write_req`` stuck at 1 in       needs a write and a read requested in one cycle, which
read_q                                       the functional requesters never issue (the wrapper's
                                             assertion forbids it) and the test never issues (one
                                             operation a cycle), so it is equivalent in use
============================================ ======================================================

Sign-off's netlist runs of the bench passed all 24 items, the twelve runs
on the synthesized and on the final netlist, each from four power-up
states, in the record runs of the final layouts of koloa_thp,
koloa_thp_160 and koloa_thp_sq.

6. Fault Injection
==================

The unit bench tests/unit/mbist/tb_mbist.sv holds the whole top with the
kit's functional SRAM model and starts the test over AXI4-Lite. It runs good
memories at 160 and 140 MHz, then injects 42 faults into each macro, one at
a time and with a core reset before each, and requires the exact
MBIST_STATUS and MBIST_DIAG that a reference run of the algorithm in the
bench gives. make unit-mbist on the RTL of commit b51e225 took 2 min 13 s
in three parts side by side and printed:

.. code-block:: text

   GOOD 160 MHz: STATUS 00000002 DIAG 00000000, 97350 cycles busy, 0.608 ms
   GOOD 140 MHz: STATUS 00000002 DIAG 00000000, 97350 cycles busy, 0.695 ms
   faults 0 to 129: 124 detected, 6 undetectable, 0 missed
   faults 130 to 274: 139 detected, 6 undetectable, 0 missed
   faults 275 to 419: 138 detected, 8 undetectable, 0 missed

The 420 faults of the list were 400 detected, each with its macro,
address, bit and element, and 20 undetectable. The fault table counts 421
cases and 401 detected, because the start and reset cases run one cell
fault of u_inbuf0 again before they check that a new start clears its
result. The faults of each macro and the elements at which they were first
seen are given in the table below. Every macro gave the same result, so one
column stands for all ten.

================================== ====== ============ ============ =============
Fault                              Each   inbuf0 to    Undetectable First failing
                                   macro  fbb detected              element
================================== ====== ============ ============ =============
cell stuck at 0, at 1              2      2            0            2, 1
transition up, down                2      2            0            2, 3
two addresses alias                1      1            0            1
address that reaches no cell       1      1            0            7
column inversion coupling          4      4            0            1 to 3
column idempotent coupling         8      8            0            1 to 5
word inversion coupling            4      4            0            7, 12
word idempotent coupling           8      8            0            7, 12
A_ADDR stuck at 0, at 1            2      2            0            1
A_DIN stuck at 0, at 1             2      2            0            2, 1
A_DOUT stuck at 0, at 1            2      2            0            2, 1
A_MEN, A_WEN, A_REN stuck at 0     3      3            0            2
A_WEN stuck at 1                   1      1            0            1
A_MEN stuck at 1                   1      0            1            \-
A_REN stuck at 1                   1      0            1            \-
all                                42     40           2
================================== ====== ============ ============ =============

Of the 120 word coupling faults, 99 were first seen in the word element and
21 already on the checkerboard (element 7). The start and reset cases of
the bench read:

.. code-block:: text

   CONTROL start after a failed run: STATUS 00000002 DIAG 00000000
   CONTROL start in test mode: STATUS 00000006
   CONTROL start while not quiet: STATUS 00000004
   CONTROL start while busy: first STATUS 00000001, STATUS 00000002, 97350 cycles busy
   CONTROL core reset during the test: STATUS 00000000

make unit-mbist-fails runs the bench where it must fail. With every
expected macro shifted by one, all ten sampled faults fail the bench, and a
copy of thp_mbist whose compare never fails leaves all ten missed. Both
failed as they must on the RTL of commit b51e225, in 18 s.

The gate-level run (make mbist-gate) simulates the memory test on the final
netlist with the kit's cell and SRAM models at the grade's clock. On
earlier layouts of the candidate RTL (netlist MD5 27c2e3f6... of koloa_thp
and f07800ba... of koloa_thp_sq) it passed at 140 and 160 MHz on koloa_thp
and at 140 MHz on koloa_thp_sq:

.. code-block:: text

   result  status 0x00000002  busy 0  done 1  rejected 0  fail 0  fail_macro 0x000  diag 0x00000000  ...  busy_cycles 97350
   start write to done read 97368 core cycles, 8113 polls, 695.402 us at 7.142 ns

make mbist-gate-fails failed as it must on every case, on both products:

.. code-block:: text

   failed as it must: FAIL_MACRO 0x001, DIAG macro 0 (u_inbuf0 is 0) address 0 bit 0 element 2
   failed as it must: FAIL_MACRO 0x200, DIAG macro 9 (u_fbb is 9) address 200 bit 33 element 1
   failed as it must: FAIL_MACRO 0x040, DIAG macro 6 (u_rot1a is 6) address 0 bit 29 element 2
   failed as it must: FAIL_MACRO 0x008, DIAG macro 3 (u_est1 is 3) address 8 bit 0 element 1
   error  cycle 97544  BUSY high for 97350 core cycles, expected 97351

The cases are an array cell held in u_inbuf0 and in u_fbb, A_DIN[29] of
u_rot1a tied and A_ADDR[3] of u_est1 tied, and a run that expects one busy
cycle more than the netlist gives. A sample of 40 memory-blocked faults on
one of these earlier netlists was detected 20 times (12 of 32 faults at a
macro input and 8 of 8 behind a macro output). The 20 not detected were
A_BIST pins, A_BM stuck at 1 and A_REN stuck at 1.

On the final netlists (run record Release 2.3 Scan and Memory Tests) make
mbist-gate passed at 140 MHz on both products, with 97,350 busy cycles.
make mbist-gate-fails, which now also ties A_WEN of u_fbb high, failed as
it must on every case of koloa_thp_sq in the release run of commit
f69868f, and the case of A_WEN failed at u_fbb, address 0, bit 0,
element 1. The run of koloa_thp at 160 MHz and the failing cases of
koloa_thp come later in the release run and are given in the run record
Release 2.3 Sign-Off. The sample of 40 faults on the final netlists was
detected 19 times on koloa_thp (15 of 36 at a macro input, 4 of 4 behind
a macro output) and 21 times on koloa_thp_sq (16 of 35, 5 of 5).

7. Mutants
==========

make mbist-mutants runs listed single mutations of the memory test RTL
(thp_mbist, thp_sram, thp_sym_in and thp_est_wr), each against the benches
listed for it: the fault bench with three faults a macro, the wrapper bench
and the unit benches of the symbol input and the estimate writer. The list
first held 35 mutants, of which 34 were killed in 195 s. The mutant of
``issue`` that sign-off left alive was then added. On the RTL of commit
b51e225 the run printed:

.. code-block:: text

   17   thp_mbist.sv   killed by fault        'assign issue = busy & ~draining_q;' -> 'assign issue = busy & draining_q;'
   35   thp_est_wr.sv  SURVIVED               '& ~set_held_q & ~est_set_ready &' -> '& ~est_set_ready &'
   35 of 36 mutants killed, 1 survived, 209 s

The survivor is listed as equivalent. It drops set_held_q from the quiet
term of the estimate writer. set_held_q is high without est_set_ready only
in the cycle after the store of a set's final beat, and in that cycle the
buffer write is still in flight (wr_en_q not zero), so the quiet term is low
anyway. Sign-off's top-level runs left the mutant of ``issue`` alive
because, with no operation issued, a test on good memories still ends with
DONE, no fail and 97,350 busy cycles. Only an injected fault tells it
apart.

8. Final Layouts
================

The final layouts of commit f69868f are built from the RTL of commit
b51e225, which no later commit changes. Their record runs (whole sign-off
runs with --record) ended SIGNOFF PASS for all three configurations, with
29 checks passed. The main figures of the memory test on the final
layouts are given in the table below. The scan and gate-level memory tests
are those of the run record Release 2.3 Scan and Memory Tests.

=================================== ============= ============= =============
Figure                              koloa_thp     koloa_thp_160 koloa_thp_sq
=================================== ============= ============= =============
workload power, typical             38.116 mW     43.200 mW     38.113 mW
setup slack, slow corner, func      +1.069 ns     +0.177 ns     +0.699 ns
hold slack, worst                   +0.044 ns     +0.044 ns     +0.041 ns
read gates in the final netlist     480           480           480
memory-test run power (u_rot0a)     19.61 mW      not run       19.37 mW
test coverage, collapsed            97.656%       same netlist  97.694%
UI, UM and UC kept, collapsed       95.454%       same netlist  95.442%
memory-blocked sample detected      19 of 40      same netlist  21 of 40
gate-level memory test              PASS          \-            PASS
=================================== ============= ============= =============

The worst setup path of koloa_thp_160 is an SRAM read of u_fbb. The read
gates were counted in both final netlists. The release run of commit
f69868f (make release-2-3) rebuilt both final DEFs byte for byte. Its
sign-off with the release bars ended SIGNOFF PASS at 140 MHz on both
products with 30 checks passed, and every own check of the scan test and
of the memory test passed on both. The own clock-path slew check failed
on both layouts, with 7 clock pins of koloa_thp and 2 of koloa_thp_sq over
0.150 ns at the slow corner (worst 0.179 ns at clkbuf_2_2__f_sram_clk/A and
0.178 ns at clkbuf_leaf_31__00559_/A), as it did in the derivative's
record run. The rest of the release run, with the 160 MHz grade, the
gate-level memory test at 160 MHz and the failing cases of koloa_thp, is
given in the run record Release 2.3 Sign-Off.

9. Not Checked
==============

A_MEN and A_REN stuck at 1 stay undetectable, because they change no
function of the kit's model. Whether they do in silicon is not known. The
BIST pins, A_BM and A_DLY are tied, so faults behind them are tested by
neither the memory test nor scan.

The bench's fault models and its reference run of the algorithm share
code, so a misreading of a fault's behaviour would be made in both, and the
expected diagnosis would follow it. The reference run was changed together
with the RTL for the complement on read. The cell and decoder faults act
by rewriting the model's array between edges, so they model the faulty
array's final state, not its timing.

Every memory-test simulation runs without delays, at RTL and at gate level.
The read path at speed rests on sign-off's timing alone, and the test on a
slower tester clock does not test it.

No case fails only at the last reads of u_fbb (element 12 at address 255).
make mbist-gate-fails gained a case with A_WEN of u_fbb tied high in commit
3c1413a, which first runs in the release run.

The final candidate layouts held 458 (koloa_thp) and 405 (koloa_thp_sq) of
the 480 read gates, although each carried a keep attribute, because the
layout flow merged the others into a22oi cells, most of them at placement.
The final layouts hold the gates with dont_touch, and both final netlists
contain all 480. No check of the flow counts them.

The static IR drop of a memory-test run was not analysed. Its power is
about half the workload power (section 8).
