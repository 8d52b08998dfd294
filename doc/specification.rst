=======================
Koloa-THP Specification
=======================

1. Design
=========

Koloa-THP is the four-stream Tomlinson-Harashima precoder (THP) of a
line-of-sight MIMO backhaul transmitter. It is one flat block, ``koloa_thp``,
on IHP SG13G2 with ten 256x48 single-port SRAM macros
(RM_IHPSG13_1P_256x48_c2_bm_bist) and a core clock of 140 MHz, or 160 MHz in
the faster speed grade of release 2.0 (section 7.4). The synthesized netlist of
release 1.2, with the spare cells of section 10.5, holds 37,807 logic cells,
buffers and ties aside (37,097 in release 1.1, 38,682 in release 1.0 and 38,848
at the first synthesis, against an early estimate of about 31,000), all taken
from the approved cell list of section 12. Section 13 gives the count of each
unit. Release 1.3 changes release 1.2 in the metal and via layers alone, on its
spare cells and revision ties (section 10.6). Release 2.0 is a new layout,
which carries the function of release 1.3 in its RTL and is judged by sign-off
at both speed grades. Release 2.3 adds a memory built-in self-test of the ten
SRAMs, which software starts over AXI4-Lite (section 6.1), and rebuilds both
layouts on it.

The OFDM symbol has 256 subcarriers in 64 subbands of four. The framer delivers
one 48-bit word of four 4096-QAM indices per subcarrier. The block precodes the
four streams against the channel of the subcarrier's subband and sends one
128-bit vector of four complex samples to the IFFT. The far-end receiver
returns a 4x4 complex channel estimate per subband over the return link. A
factorization engine turns each set of 64 estimates into rotation and feedback
coefficients in a shadow bank, which becomes active at an OFDM symbol boundary.
Control and status registers sit behind an AXI4-Lite slave, which also
starts the memory test and reads its result.

The ports, registers and stream formats are given in the Koloa-THP Interface
Specification. The connection of the block into the chip is given in the
Koloa-THP Integration Notes.

2. Function
===========

2.1 Channel factorization
-------------------------

For each subband the engine computes the LQ factorization H = L Q of the
channel estimate H, where L is lower triangular and Q is unitary. It does this
as the QR factorization of the conjugate transpose, H^H = Q_r R, by complex
Givens rotations in one pipelined CORDIC unit. Then L = R^H and Q^H = Q_r. The
rotations leave the diagonal of R real and non-negative.

The engine stores two kinds of coefficient for each subband:

* the rotation q(i,k) = Q^H(i,k), a 4x4 complex matrix,
* the feedback b(k,j) = L(k,j) / L(k,k) = conj(R(j,k)) / R(k,k) for j < k,
  six complex values.

The engine handles one subband at a time in these steps:

1. Scan. The eight estimate words are read, and the smallest number of
   redundant sign bits over all 32 components sets one left shift for the
   whole matrix. A power-of-two scale of H therefore gives identical
   coefficients. From the second subband on, the scan runs under the reverse
   pass of the subband before.
2. Load. The words are read again, shifted, and stored as A = H^H in a register
   file of 32 real values in s2.17.
3. Forward pass. The sixteen angle events in the table below reduce A to R
   in nine levels, numbered from 0. A phase event on entry (i, j) vectors its
   I and Q parts, which makes it real, and turns entries (i, c), c > j, by the
   same angle. A Givens event on rows p and i vectors the I parts of entries
   (p, j) and (i, j), which zeroes (i, j), and turns each pair (p, c) and
   (i, c), c > j, I and Q parts alike. The events of a level use disjoint rows,
   and all vectorings of a level are issued before its rotations. The pass
   takes 64 CORDIC operations, and the direction word of each event is kept
   under its event number.

   ===== ===== ====== ======= ==============
   Event Level Kind   Rows    Result
   ===== ===== ====== ======= ==============
   0     0     phase  0       (0, 0) real
   1     0     phase  1       (1, 0) real
   2     0     phase  2       (2, 0) real
   3     0     phase  3       (3, 0) real
   4     1     Givens 0 and 1 (1, 0) zero
   5     1     Givens 2 and 3 (3, 0) zero
   6     2     Givens 0 and 2 (2, 0) zero
   7     3     phase  1       (1, 1) real
   8     3     phase  2       (2, 1) real
   9     3     phase  3       (3, 1) real
   10    4     Givens 1 and 2 (2, 1) zero
   11    5     Givens 1 and 3 (3, 1) zero
   12    6     phase  2       (2, 2) real
   13    6     phase  3       (3, 2) real
   14    7     Givens 2 and 3 (3, 2) zero
   15    8     phase  3       (3, 3) real
   ===== ===== ====== ======= ==============

4. Division. The six b(k,j) = conj(R(j,k)) / R(k,k) are formed in packing order
   by two radix-4 restoring dividers, one for I and one for Q, in 11 cycles a
   coefficient. Each feedback word is written as soon as its parts exist.
5. Reverse pass. The register file is set to the identity, and the 16 stored
   direction words are applied level by level, last level first, with each
   micro-rotation inverted, which leaves Q_r = Q^H in place after 88 CORDIC
   operations.
6. Rotation words. The q(i,k) are rounded and written, one column k to u_rot0
   and u_rot1 in each of four cycles.

The CORDIC runs 16 iterations, one per pipeline stage, on a 23-bit datapath
with a 180-degree pre-rotation where it is needed and a gain correction in
each operation. Its latency is 19 cycles. The schedule does not depend on the
data. Bit i (i = 0 to 15) of the 17-bit direction word is set where
micro-rotation i turns counter-clockwise, and bit 16 where the pre-rotation
is taken. In vectoring, the pre-rotation is taken for a negative x, and a
micro-rotation turns counter-clockwise for a negative y.

2.2 Precoding
-------------

The mapper turns index u of each stream into the point s(k), whose I and Q
parts are the odd integers 2u - 63 of the 64x64 grid. The cancellation unit
forms the precoded symbols

* v(0) = s(0),
* v(k) = mod(s(k) - sum over j < k of b(k,j) v(j)), k = 1, 2, 3,

where mod reduces I and Q separately into [-64, 64). The rotation array then
forms x = Q^H v, and the four samples x(0) to x(3) leave as one beat.

2.3 Receiver's view
-------------------

The channel delivers y = H x = L Q Q^H v = L v. Row k of that product is
L(k,k) (v(k) + sum over j < k of b(k,j) v(j)), which equals L(k,k) times s(k)
plus a multiple of 128 in I and Q. After the receiver scales stream k by
1/L(k,k) and applies the same modulo, it recovers s(k). The scaling and the
receiver's modulo are outside the block.

2.4 Channel range
-----------------

The feedback format holds abs(b) below 8. A channel that needs a larger b
saturates it, sets FB_SAT and loses indices. With the block's word widths, a
noise-free link recovered all indices of the ill-conditioned case set
(condition number 10) with a margin of 0.57 of the distance to the slicing
boundary, checked through the model receiver by the case generator
(tests/gen_cases.py). One subband of that set has a dead last receive row,
so that the zero pivot rule is exercised, and stream 3 of that subband cannot
be recovered.

The sweep of the model over the condition number (model/condition_sweep.py,
seed 2027, one random symbol over 64 random channels at each condition, with
singular values 1, 0.5, 0.25 and 1/condition) gave the losses in the table
below on a noise-free link.

=========  ===========================  ======
Condition  Subcarriers lost of 256      Margin
=========  ===========================  ======
6          0                            0.752
10         0                            0.522
12         0                            0.341
14         1                            0.105
17         6                            0.006
20         6                            0.015
30         58                           0.005
=========  ===========================  ======

The table holds one draw. The channels of a condition depend on the seed and
on the conditions drawn before it, so seeds 1 to 6 and 2027 were each run
with the conditions of the table and with 10, 12 and 14 alone (--conditions
10 12 14), 14 draws in all. None lost an index at condition 10, where the
smallest margin was 0.195. At condition 12 one draw (seed 1, conditions 10,
12 and 14) lost two subcarriers, and the others kept a margin of at least
0.027. At condition 14 eight of the 14 draws lost one to five subcarriers.

3. Number Formats
=================

Each complex quantity is carried as a pair of two's complement numbers, I and
Q, of the same format. Format sM.F below means a signed number with M integer
bits after the sign and F fraction bits. The formats are listed in the table
below.

=================== ========= ======================= ==============================
Quantity            Width     Format                  Range and rule
=================== ========= ======================= ==============================
Index u             6 + 6     unsigned                bits [11:6] to I, [5:0] to Q
Point s, symbol v   16        s6.9                    [-64, 64)
Rotation q          12        s0.11                   +1 saturates to 2047/2048
Feedback b          16        s3.12                   saturated to [-8, 8), flagged
Estimate on link    16        integer                 two's complement
Estimate stored     12        integer                 saturate((x + 8) >>> 4)
Output x            16        s8.7                    saturated, flagged
=================== ========= ======================= ==============================

The modulo of the cancellation is free, because the span of 128 is the full
range of the 16-bit s6.9 format and the reduction is the two's complement wrap.

The cancellation and rotation sums are exact. With raw integer values, the
datapath computes

* v(k) = wrap16(floor((s(k) 2^12 + 2^11 - sum over j < k of b(k,j) v(j)) / 2^12)),
* x(i) = sat16(floor((sum over k of q(i,k) v(k) + 2^12) / 2^13)).

Each feedback product of an s3.12 and an s6.9 number has 21 fraction bits, so
v(k) is the sum rounded half-up to 9 fraction bits and wrapped to 16 bits, the
wrap being the modulo. Each rotation product of an s0.11 and an s6.9 number has
20 fraction bits, so x(i) is the sum of four products rounded half-up to 7
fraction bits and saturated to [-32768, 32767]. OUT_SAT is set for a vector in
which any of its eight components saturated. With a unitary Q no legal input
reaches it, because each component is at most 64 times the sum of abs(qI) +
abs(qQ) over a row, which is at most sqrt(8) = 2.83, so abs(x) is at most 181
against the limit of 256. The flag guards against a fault in the
coefficients.

The engine rounds and saturates its results by the rules in the table below.
Each saturation sets its flag in the SAT_FLAGS register.

=============== ================================================================
Result          Rule
=============== ================================================================
q               (raw + 2^5) >> 6 from s2.17, clamped to [-2048, 2047], Q_SAT
                set for a clamped word pair
b               magnitude floor(abs(num) 2^13 / R(k,k)) rounded half-up to
                2^-12, then the sign applied
b saturation    abs(num) >= 8 R(k,k) gives 32767 or -32768 and FB_SAT
zero pivot      R(k,k) <= 0 gives b(k,j) = 0 for all j and FB_SAT
zero column     vectoring of (0, 0) gives the direction word 0, every
                micro-rotation clockwise and no pre-rotation (a turn of -99.88
                degrees), so Q stays unitary. Every event of a zero column of
                A, as for an all-zero receive row of H, vectors (0, 0)
=============== ================================================================

For a channel of condition number up to 30, the engine's words keep the
bounds below against the exact LQ factorization of the stored estimate,
rounded to the words. Above 30 the accuracy is not specified.

* Every q lies within 2 LSB in I and Q.
* Every unsaturated b(k,j) lies within 3 (1 + abs(b)) m / L_min LSB in I and
  Q, where abs(b) is the magnitude of the exact b, m the largest magnitude of
  an I or Q value of the stored estimate and L_min the smallest of L(0,0) to
  L(k,k).

The bounds are taken with margin from model/factor_accuracy.py, run with seeds
1 to 12, --channels 5000 and --conditions 6 10 14 20 25 30 for each of its
five spreads of the singular values (--spread sweep, flat, pair, low and
geometric). Over these 1,800,000 channels the largest q error was 1 LSB up to
condition 14 and 2 LSB above it, and the largest b error 1.89 (1 + abs(b))
m / L_min LSB. Seeds 1 to 4 with --channels 1000 and --conditions 40 50 100
300 1000 gave q errors of up to 2 LSB at 40, 4 at 50 and 72 at 1,000, and b
errors within 2.23 (1 + abs(b)) m / L_min LSB.

For the channel diag(j, 1, 1, 1) the engine gives q(0,0) = -j exactly and
q(k,k) = 2047 for k = 1 to 3 with Q_SAT, and all b are 0.

4. Vector Schedule and Latency
==============================

4.1 Slot
--------

With ROT_MACS = 2 a vector occupies a slot of eight core cycles, two per
stream, and the block accepts one vector every eight cycles. Subcarrier n
belongs to subband s = n / 4 (integer division). All macro reads of a vector
are requested inside its slot. Coefficient addresses depend only on n, so
the rotation and feedback words are read alongside the input word and do not
add to the latency.

The sequencer reads the feedback words of subband s in the order 4s+2, 4s,
4s+1, 4s+3, so that the coefficients arrive in the order of their products.
It reads rotation word 4s+k of both active rotation macros once for each
stream k.

One pipelined complex multiplier forms the six feedback products of a vector in
six consecutive cycles, in the order b(3,0) v(0), b(1,0) v(0), b(2,0) v(0),
b(2,1) v(1), b(3,1) v(1), b(3,2) v(2). The step from v(k) through
b(k+1,k) v(k) and the subtraction to v(k+1) takes exactly two cycles. Its first
cycle forms the Booth partial products and reduces them to carry-save form,
and its second adds them to the terms computed earlier into the new v.

CMAC m (m = 0, 1) accumulates x(2m) and x(2m+1). For each stream it forms
q(2m,k) v(k) in one cycle and q(2m+1,k) v(k) in the next, so each CMAC is busy
in eight consecutive cycles of each slot. The v(k) register is duplicated for
each CMAC to split its load. The complex products are plain products, without
conjugation.

4.2 Latency
-----------

Cycle 0 is the cycle in which the input buffer's address is registered at the
macro, so the sequencer requests the read in cycle -1. A value listed at cycle
c is held in a register during cycle c. The slot of a vector spans cycles -1
to 6, and the next vector's slot starts in cycle 7. The schedule at
ROT_MACS = 2 is given in the table below.

========== ==============================================================
Cycle      Step
========== ==============================================================
-1         input word and first feedback word requested
0          input buffer address registered at the macro
2          input word and first feedback word at the datapath
3          s(0) to s(3) and v(0) registered, first feedback product
4 to 11    rotation products, two per stream in each CMAC
6, 8, 10   v(1), v(2), v(3) registered
12         last accumulation
13         rounding and saturation, vector pushed to the output queue
14         vector held in the output queue, and valid at ifft_data when
           the queue was empty and the IFFT ready
========== ==============================================================

The latency from cycle 0 to the vector's entry into the output queue is 14
cycles. It must not exceed 16 cycles, which is the bound set by the modem's
frame timing, and an assertion in the output queue checks the bound in every
cycle. Time spent waiting for ifft_ready is not counted, because it is not
latency of the precoder.

4.3 Back-pressure
-----------------

The output queue holds three vectors, the port register and two entries. A
vector takes a credit when the sequencer starts it (cycle -1) and returns it
one cycle after its beat is sent, so with a ready IFFT a credit is held for 17
cycles. Three credits are therefore exactly enough at one vector per eight
cycles, and a ready IFFT never stalls the sequencer. When the IFFT holds
ifft_ready low, the sequencer starts a vector only when a credit is free, so
the recurrence never stalls in the middle of a vector and ifft_ready drives no
pipeline enable.

A returned credit is counted free at the edge after the handshake of the
beat that held it. The sequencer decides on a start in the next cycle, so
the vector that takes the credit starts (cycle -1) in the third cycle after
that handshake and sends its beat at the end of its cycle 14, 18 cycles after
the beat that freed the credit (26 at ROT_MACS = 1, whose latency is given in
section 13). After a stall that fills the queue, the IFFT therefore takes
the three queued beats in consecutive cycles and the next beat 18 cycles
after the first of them at the earliest, when its symbol is already whole in
an input buffer. Beats then follow every eight cycles.

5. Coefficient Sets
===================

5.1 Bank swap
-------------

Rotation and feedback coefficients are held in two banks. Bank 0 is the "a"
macros (u_rot0a, u_rot1a, u_fba) and bank 1 the "b" macros. One bank is active
and is read by the datapath, and the other is the shadow bank, which the engine
writes.

The engine may write the shadow bank only while the sequencer reports it free.
The shadow bank is free when no finished set is waiting for its swap, no vector
in its slot uses the shadow bank, and the last read request of that bank is at
least four cycles old, so that the read has completed.

After the engine's last write of a set, the sequencer swaps the banks in the
first cycle in which no symbol is in progress. A symbol is in progress from the
start of its vector 0 until the start of its vector 255. In back-to-back
traffic the swap therefore comes in the cycle after vector 255 starts, and the
new set is used from vector 0 of the next symbol. With the sequencer idle the
swap comes two cycles after the engine's last write request. The first set after
reset becomes active by this rule, because no symbol can enter before a set is
active.

In the swap cycle the active bank changes, only the new active bank is marked
valid, and SETS_DONE counts the swap in the next cycle. COEF_VALID rises with
the first swap after a core reset or a memory test, and stays high until the
next core reset or accepted memory test start.

Each coefficient read carries the bank bit of its own vector, taken when the
vector's symbol starts. Reads that straddle a symbol boundary therefore use the
set that their symbol started with.

While a finished set waits for its swap, the engine does not start the next
set. A further estimate set can still be received into the estimate buffer.
When that buffer is also full, the report FIFO holds the return link off.

5.2 Estimate buffer ownership
-----------------------------

One estimate set is held in u_est0 (subbands 0 to 31) and u_est1 (subbands 32
to 63). The estimate writer and the engine share the two halves by these rules:

* The engine may start a set only after beat 1023 of that set has been stored
  together with rpt_last. A set whose rpt_last comes early, or is missing at
  beat 1023, never becomes active, and is counted as dropped when it began
  while EST_EN was 1.
* When the engine takes the set, both halves belong to it.
* Each half is released for writing when the engine has finished reading it.
  The writer may then store the next set's beats into that half.

Because each macro is single-port, the writer and the engine never access one
macro in the same cycle. The rules above ensure this, and an assertion in the
SRAM wrapper checks it.

5.3 Engine cycle count
----------------------

The engine takes 37,066 core cycles for a set, 579 per subband and 10 more for
the scan of the first subband. The engine unit bench (tests/unit/factor) and
the +test=workload run of the testbench, which reads SET_CYCLES, both report
this figure. That is 265 us at 140 MHz and 232 us at 160 MHz. A symbol at full
rate lasts 2,048 core cycles, so a new set can become active at most once every
18.1 symbol periods. The plan had estimated at least 10,500 cycles. The engine
starts its operations in order, and an operation that needs the result of
another waits out the 19-cycle CORDIC latency, so the CORDIC is idle for most
of each subband.

ENGINE_BUSY is high from the cycle after the engine takes a set to the cycle
of its last write. SET_CYCLES is loaded with the number of those cycles when
ENGINE_BUSY falls and holds it until the next set ends, so it never reads a
running count. It reads 0 until the first set ends after a core reset, and
only the core reset clears it.

6. Memories
===========

All ten macros are 256x48 single-port SRAMs. Each is placed once inside the
wrapper thp_sram, which ties the BIST inputs low, the bit mask (A_BM) high and
A_DLY high, registers each request and captures the read word in a register.
From release 2.3 the wrapper also takes the requests of the memory test in
front of its request registers (section 6.3).
A read requested in cycle t gives its data in cycle t+3, held until the next
read completes. A write in cycle t is seen by a read requested in cycle t+1 or
later. If a write and a read are requested in one cycle the write is done, and
an assertion fires.

The instances and their contents are listed in the table below.

======================= ================= =======================================
Memory                  Instances         Word
======================= ================= =======================================
Input buffers           u_inbuf0,         word n holds the framer word of
                        u_inbuf1          subcarrier n
Estimate buffers        u_est0, u_est1    two estimate entries
Rotation, rows 0 and 1  u_rot0a, u_rot0b  word 4s+k holds q(1,k), q(0,k)
Rotation, rows 2 and 3  u_rot1a, u_rot1b  word 4s+k holds q(3,k), q(2,k)
Feedback                u_fba, u_fbb      words 4s to 4s+3 hold the six b of
                                          subband s
======================= ================= =======================================

The packing of each word is given in the table below. A 24-bit complex entry
holds I in its low 12 bits and Q in its high 12 bits.

================ ===================== ==========================================
Memory           Address               Bits
================ ===================== ==========================================
u_inbuf0/1       n                     [12k+11:12k] index of stream k
u_est0           8 (s mod 32) + w      [23:0] entry 2w, [47:24] entry 2w+1
u_est1           8 (s mod 32) + w      as u_est0, for s = 32 to 63
u_rot0a/b        4s + k                [23:0] q(0,k), [47:24] q(1,k)
u_rot1a/b        4s + k                [23:0] q(2,k), [47:24] q(3,k)
u_fba/b          4s + w, w = 0 to 3    192-bit string {w3, w2, w1, w0}
================ ===================== ==========================================

Estimate entry e (0 to 15) of a subband is H(e / 4, e mod 4), row-major. In the
192-bit feedback string, coefficient c in the order b(1,0), b(2,0), b(2,1),
b(3,0), b(3,1), b(3,2) occupies bits [32c+31:32c], with I in the low 16 bits
and Q in the high 16 bits.

The two active rotation macros deliver 96 coefficient bits per cycle of a
stream slot. The memories and their packing do not change with ROT_MACS.

6.1 Memory test
---------------

Release 2.3 adds a memory built-in self-test of the ten macros. Software
starts it with a write to MBIST_CTRL and reads its result from MBIST_STATUS
and MBIST_DIAG (Koloa-THP Interface Specification, section 4). The test runs
at the core clock through the functional request path of each wrapper. The
macros' BIST port is not used and stays tied off, with A_BIST_EN low, so the
test covers what operation uses: the wrapper's request registers, the
macro's functional pins, the array, the read data and the read capture
register. The units that take part are listed in the table below.

=============== ========== ================== ==================================================
Unit            Module     Instance           Part in the memory test
=============== ========== ================== ==================================================
Controller      thp_mbist  u_mbist            March sequencer, address and pattern generator,
                                              read compare, result and diagnosis registers,
                                              clock gate u_mbist.u_gate
SRAM wrappers   thp_sram   u_inbuf0 to u_fbb  test requests merged in front of the request
                                              registers, pattern expansion, read select
                                              register read_select_q, 48 read gates
                                              (sg13g2_and2_2) and the clock gate
                                              u_capture_gate of the read capture register
Register file   thp_regs   u_regs             MBIST_CTRL, MBIST_STATUS, MBIST_DIAG and the
                                              registered start request
Symbol input    thp_sym_in u_sym_in           quiet term, word held in the port register,
                                              sym_ready low during the test
Estimate writer thp_est_wr u_est_wr           quiet term, no beat taken during the test
Sequencer       thp_seq    u_seq              idle term, both banks marked invalid at the start
Output queue    thp_out    u_out              idle term, no credit held
=============== ========== ================== ==================================================

The controller tests one macro at a time, in the fixed order of the table
below, with one read or write in every core cycle. The number in the first
column is the macro's number in MBIST_STATUS.FAIL_MACRO and
MBIST_DIAG.MACRO.

===== ======== ===========================================
Macro Instance Memory
===== ======== ===========================================
0     u_inbuf0 input buffer 0
1     u_inbuf1 input buffer 1
2     u_est0   estimate buffer, subbands 0 to 31
3     u_est1   estimate buffer, subbands 32 to 63
4     u_rot0a  rotation, rows 0 and 1, bank 0
5     u_rot0b  rotation, rows 0 and 1, bank 1
6     u_rot1a  rotation, rows 2 and 3, bank 0
7     u_rot1b  rotation, rows 2 and 3, bank 1
8     u_fba    feedback, bank 0
9     u_fbb    feedback, bank 1
===== ======== ===========================================

6.2 Algorithm
-------------

Every word written by the test is one of four patterns, set by two bits V
and K: bit j of the word is V XOR (K AND j odd). The patterns are given in
the table below.

======= = = ===================================== ===============
Pattern V K Bits                                  Word
======= = = ===================================== ===============
S0      0 0 every bit 0                           0x000000000000
S1      1 0 every bit 1                           0xFFFFFFFFFFFF
C       0 1 even bits 0, odd bits 1               0xAAAAAAAAAAAA
~C      1 1 even bits 1, odd bits 0               0x555555555555
======= = = ===================================== ===============

Each macro gets March C- twice, first on a solid and then on a checkerboard
background, and then a word element. March data d is written as the pattern
(d, 0) on the solid background and as (d XOR address[0], 1) on the
checkerboard, so that the checkerboard alternates by bit and by address.
The elements are listed in the table below, with the number that
MBIST_DIAG.ELEMENT reports.

======= ============ ========= =====================================================
Element Background   Order     Operations at each address
======= ============ ========= =====================================================
0       solid        up        w0
1       solid        up        r0, w1
2       solid        up        r1, w0
3       solid        down      r0, w1
4       solid        down      r1, w0
5       solid        up        r0
6 to 11 checkerboard as 0 to 5 as elements 0 to 5
12      word         up        w S0, r S0, w C, r C, w S1, r S1, w ~C, r ~C,
                               w S0, r S0, w ~C, r ~C, w S1, r S1, w C, r C,
                               w S0, r S0
======= ============ ========= =====================================================

The bit mask is tied high, so every write drives all 48 bits. March C- alone
changes the bits of a word together and would sensitize only two of the six
coupling faults between neighbouring bits of one word. The nine patterns of
the word element change each bit of every (even, odd) pair in both
directions, once with its neighbour at 0 and once at 1, and read the word
after every write, so every inversion and idempotent coupling fault between
neighbouring bits of a word is sensitized and read.

Elements 0 and 5 take one operation at each address and elements 1 to 4 two,
so one background takes 10 x 256 = 2,560 operations. The word element takes
18 x 256 = 4,608, and a macro 2 x 2,560 + 4,608 = 9,728. Each read is
compared with the pattern that the element last wrote to that address. The
last write to every address is S0, so a good macro holds zero in every word
after its test.

6.3 Test data path
------------------

The controller and the wrappers exchange the signals in the table below.
Every signal that the controller drives to the wrappers comes from one of
its registers and is 0 after reset, while the controller is idle and after
a test.

============= ===== ====== ===================================================
Signal        Width Dir    Function
============= ===== ====== ===================================================
test_on       1     out    the wrappers take their requests from the
                           controller, high while BUSY is high
test_select   10    out    one-hot, bit m selects macro m
test_write    1     out    write request
test_read     1     out    read request
test_address  8     out    word address
test_value    1     out    V of the pattern in a write, V of the expected
                           word inverted in a read
test_checker  1     out    K of the pattern
test_words    480   in     the ten gated read words, [48m+47:48m] from macro m
============= ===== ====== ===================================================

While test_on is high, each wrapper loads its request registers (write_q,
read_q, address_q and data_q) from the controller instead of its functional
requester. A write or read request reaches write_q or read_q only when the
wrapper's own select is high, and data_q takes the 48-bit pattern expanded
from test_value and test_checker inside the wrapper. The multiplexers stand
in front of the request registers, which stay the last stage before the
macro pins, so the setup and hold paths of the macro pins are those of
release 2.0. Every wrapper takes the test address and pattern, but only the
selected one reads or writes.

A read drives the complement of its expected word onto the data pins. The
controller inverts test_value in a read and keeps the expected V in a
register of its own (expected_value) for the compare. A good macro ignores
A_DIN in a read. A macro whose A_WEN is stuck at 1 turns every read into a
write of data_q, and the kit's model also returns the written word. If
data_q held the expected word, such a macro would store and return exactly
that word and pass. With the complement on the pins, the first read of
element 1 returns the complement and fails (section 6.9).

Each wrapper registers its select on the core clock in read_select_q, which
is reset to 0 and follows test_select one cycle later. It ANDs its read
capture register rd_data with read_select_q in 48 kit cells sg13g2_and2_2
(g_read_gate[b].u_gate), which drive test_words, and the controller ORs the
ten words into its register word_q. In func every select is low, so only
constant wires leave the SRAM channels and nothing in the compare toggles
with functional reads.

The select is registered in the wrapper because the path from test_select
through the channel, the gates and the OR to word_q missed the 6.25 ns
period by 0.615 ns at global route in the first layout of the release 2.3
RTL. With read_select_q the compare path starts in the channel. The gates
are instantiated kit cells because synthesis otherwise merged the AND into
the controller's OR and placed the merged cells up to 290 um from the
capture registers, on rd_data nets that toggle with every functional read,
which is the loss that review finding R38 rules out (Koloa-THP Design
Review, section 11). The gates have drive 2 because the layout's repair
leaves the output net of a kept cell alone, and one such net of u_est1
reached 313.9 fF at the slow corner, over the 300 fF limit of drive 1. The
changes are described in the run record Release 2.3 Memory Test, section 3.

The read capture register rd_data is clocked through a clock gate of its
own, u_capture_gate (thp_clock_gate), with capture_q as its enable and
scan_en as its test enable. It loads macro_dout at the edge after the
macro's read, as before, and takes no clock in other cycles. Before release 2.3
the 480 capture registers of the ten wrappers took the clock in every cycle
and drew about 2.8 mW, almost all of it at their clock pins. The clock trees
of the rebuilt layouts varied by up to 0.8 mW from one layout to the next,
more than the 0.06 to 0.3 mW left under the power bars, and the gate saves
about 2.3 mW (sign-off power check of the final candidate layouts, run
record Release 2.3 Memory Test, section 4).

The steps of a test read are given in the table below, counted in core
edges from the edge that loads the controller's request registers.

==== ==========================================================================
Edge Step of a test read
==== ==========================================================================
0    test_read, test_address, test_value and test_checker loaded, and the
     expected V in expected_value
1    read_q, address_q and data_q of the wrapper loaded
2    macro read at its clock edge, capture_q loaded
3    rd_data loaded through u_capture_gate
4    word_q loaded with the OR of the gated words
5    FAIL_MACRO and MBIST_DIAG loaded if word_q differs from the expected
     pattern, which the controller carries along the same four stages
==== ==========================================================================

After the last request of a macro the controller waits seven cycles before
its select moves to the next macro. The last read is compared at edge 5,
test_select moves at edge 7 and read_select_q at edge 8, so the macro's
gated word still reaches word_q when its last read is compared.

The controller has a clock gate of its own, u_mbist.u_gate
(thp_clock_gate), whose enable is high while the core reset is asserted, in
the cycle of a start request and while BUSY is high. It is closed in
operation, so the controller's registers take no clock while no test runs.
The block has 96 clock gates from release 2.3: the 85 of release 2.2,
u_mbist.u_gate and the ten u_capture_gate.

6.4 Start and quiet rule
------------------------

A write of 1 to MBIST_CTRL.START with WSTRB[0] high is registered by the
register file as a start request of one cycle. The controller decides on it
at the next core edge, called the accepting edge below, as the table below
gives.

==================================== ===================================================
Condition at the accepting edge      Outcome
==================================== ===================================================
BUSY high                            ignored, no register changes
test_mode high                       rejected, REJECTED set, BUSY left at 0, and
                                     DONE, FAIL_MACRO and MBIST_DIAG unchanged
block not quiet                      rejected as above
otherwise                            accepted, BUSY set, DONE, REJECTED, FAIL_MACRO
                                     and MBIST_DIAG cleared, both coefficient banks
                                     marked invalid and a pending swap cancelled
==================================== ===================================================

The block is quiet when the test can destroy nothing that is stored or in
flight. Each unit's condition is given in the table below, and all must
hold in the cycle before the accepting edge.

=============== =========================================================================
Unit            Condition for quiet
=============== =========================================================================
Engine          not busy (STATUS.ENGINE_BUSY low)
Estimate writer between sets, hunting, or discarding a set begun while EST_EN is 0,
                each with the beat counter at 0, no whole set held or waiting for the
                engine (STATUS.EST_SET_READY low) and no write to an estimate buffer in
                flight
Symbol input    neither input buffer full, word counter at 0, and no word waiting in the
                port register to be written (a word that the input discards while it
                hunts does not count)
Sequencer       no vector slot running, and no input, feedback or rotation read
                requested or outstanding
Output queue    no credit held, so every vector has left on the IFFT port and its credit
                has returned
=============== =========================================================================

A stalled IFFT therefore makes a start fail with REJECTED, and so does a
framer that is still sending, unless the symbol input hunts. A set that waits
for its swap (SWAP_PENDING) does not prevent a start, and the start cancels
the swap. In a quiet block a swap waits at most two cycles after the
engine's last write, so this happens only when the engine ends a set just
before the accepting edge.

6.5 Holds during the test
-------------------------

A word or beat can still arrive after the accepting edge, because sym_ready
is a register and rpt_ready is a register of the report clock. The holds in
the table below keep such arrivals whole for operation after the test.

=============== ============================================ ================================
Port or unit    During the test                              After the test
=============== ============================================ ================================
sym_ready       low from the cycle after the accepting edge  low until a new set is active
symbol input    a word taken at the accepting edge waits in  the waiting word is written to
                the port register, no word is written or     the input buffer, or goes to
                discarded                                    the hunt if one was under way
estimate writer takes no beat from the report FIFO, from     takes the waiting beats in
                the cycle of the accepting edge on           order and goes on with its set,
                                                             hunt or discard, so a set that
                                                             straddles the start is stored
                                                             whole
rpt_ready       falls when the report FIFO is full (eight    as in operation
                beats, and one more in its port register)
COEF_VALID      reads 0 from the accepting edge, both banks  0 until a new set is factorized
                marked invalid                               and swapped in
AXI4-Lite       served, every register can be read and       as in operation
                written
=============== ============================================ ================================

No stored set reaches the engine during the test, because the writer takes
no beat, and no vector starts, because both banks are invalid.

6.6 End of the test and resets
------------------------------

BUSY falls and DONE rises at the same edge, 97,350 core edges after the
accepting edge. FAIL_MACRO bit m is set by any read of macro m that differs
from its expected pattern, and FAIL is the OR of FAIL_MACRO. MBIST_DIAG
holds the first failing read of the whole test: the macro, the element, the
address and the lowest failing bit of the word.

After a test every word of every good macro holds zero. The coefficient
banks are invalid, as after a core reset, and the block runs again once a
new estimate set has been received, factorized and swapped in. The input
and estimate buffers hold test data, which no later operation reads before
writing it again.

The effect of each reset during the test is given in the table below.

=============== ===================================================================
Reset           Effect on the memory test
=============== ===================================================================
rst_n           stops the test when core_rst_n is asserted and clears the
                controller and every memory test field, BUSY, DONE, REJECTED,
                FAIL_MACRO and MBIST_DIAG included. The macros keep whatever the
                test had written, and the banks are invalid as after every core
                reset.
s_axi_aresetn   none, the test runs on and its registers keep their values
rpt_rst_n       none on the test. The report FIFO is cleared, and after the test
                the writer hunts to the next rpt_last (Koloa-THP Interface
                Specification, section 6.3).
=============== ===================================================================

6.7 Test time
-------------

A macro takes its 9,728 operations and the seven cycles of its drain, 9,735
core cycles, and the ten macros take 97,350. BUSY is therefore high for
97,350 core cycles, from the accepting edge to the edge at which it falls.
Counted from the edge at which the register file takes the write of START,
one cycle earlier, the test takes 97,351 core cycles. The times at each
grade are given in the table below.

=================================== ================ ================
Figure                              140 MHz grade    160 MHz grade
=================================== ================ ================
core period                         7.142 ns         6.25 ns
BUSY high, 97,350 core cycles       0.695 ms         0.608 ms
=================================== ================ ================

The times of an AXI write and of the reads that poll MBIST_STATUS come on
top (Koloa-THP Interface Specification, section 4.3).

6.8 Scan of the controller
--------------------------

The 197 registers of thp_mbist in the RTL, the ten read_select_q of the
wrappers and the start request of the register file are scan flops of the
sg13g2_sdfrbpq family in chains 0 to 5 with the other core_clk flops
(section 11.2). The final netlists of both release 2.3 layouts hold 6,807
scan flops, 208 more than release 2.2. On both layouts chains 0 to 4 are
1,066 cells long and chain 5 is 1,063, and the report and AXI chains keep
272 and 142 cells (make stil on the final netlists, run record Release 2.3
Scan and Memory Tests). The longest chain was 1,031 cells in release 2.0
and 1,038 in release 2.1. test_on,
test_select and read_select_q are scanned like every other register, so
capture tests the test side of every request multiplexer and every read
gate in the wrappers. The read data of a macro is unknown at capture and
still stops at the wrapper's rd_data register, because word_q is one
register further on.

The SCE pins of u_mbist.u_gate and of the ten u_capture_gate are on scan_en
like that of every gate (section 11.3). In shift they pass every pulse, and
in capture each follows its enable as the loaded state sets it. A capture
register therefore loads the macro output in capture only where the pattern
loads capture_q with 1, as its load enable did in release 2.2.

A start is rejected while test_mode is high, so no scan shift or capture
can start a test. A start request loaded by a pattern with BUSY at 0 sets
REJECTED in capture. A pattern that loads BUSY high makes the controller take one step
in capture, like any other loaded state, and its requests reach only the
wrappers' request registers within that capture.

6.9 Faults covered
------------------

The memory test is built to detect the faults in the table below in every
macro, and to name the faulty macro in FAIL_MACRO and the first failing
read in MBIST_DIAG.

===================== ======================================================================
Fault                 Sensitized and read by
===================== ======================================================================
stuck-at cell         March C-, at the first read of the value that the cell cannot hold
                      (element 1 or 2)
transition fault      March C-, at the read after the write that fails to change the cell
address aliasing      March C- on both backgrounds, for two addresses that reach one word
address without cell  March C- on the checkerboard, which writes opposite words to
                      neighbouring addresses
column coupling       March C- in both orders, for inversion and idempotent coupling
                      between cells of neighbouring addresses in one bit column
word coupling         the word element (12), for inversion and idempotent coupling between
                      neighbouring bits of one word, and the checkerboard for a state
                      coupling
pin stuck-at          the first read that the pin changes, for A_ADDR, A_DIN and A_DOUT
                      stuck at 0 or 1, A_MEN and A_REN stuck at 0, and A_WEN stuck at 0
                      or 1. A_WEN stuck at 1 fails at the first read of element 1, at
                      address 0 and bit 0, because the read writes the complement of
                      its expected word (section 6.3).
===================== ======================================================================

Two stuck-at faults on the functional pins are not detected. A_MEN and
A_REN stuck at 1 change no function of the kit's model. A_MEN is write_q OR
read_q, so it is already high in every access, and the model does nothing
in a cycle with A_WEN and A_REN low. A_REN high in a write only updates the
model's read register, which reaches rd_data only after a read. Both faults
are listed as undetectable. The BIST pins, A_BM and A_DLY are tied, so the
faults behind them are tied faults, tested neither by the memory test nor by
scan.

6.10 Cells, power and layout
----------------------------

The plan estimated about 1,000 cells for the controller and 600 for the
test request path of the ten wrappers. In the synthesized netlist of the
release 2.3 RTL (make unit-cells, koloa_thp synthesized at 6.25 ns) the
memory test holds 1,426 logic cells and 197 registers, and the ten
wrappers with their test path hold 1,584 logic cells and 1,080 registers.
The block holds 39,790 logic cells and 6,807 registers, against 39,118 and
6,599 in release 2.0 (record runs of the final layouts).

The controller is placed beside the SRAM column, and its paths are timed as
func paths at both grades. Both layouts are rebuilt on their release 2.0
and 2.1 outlines, so the start utilization rises with the added cells.
The final RTL starts at 52.66% on koloa_thp and 62.55% on koloa_thp_sq,
against 51.93% and 61.70% in releases 2.0 and 2.1, and the start ceilings
of the floorplan check move to these figures while the final ceilings of
70% and 73% stay (section 10.1). The final layouts place at 60.67% and
70.79%, under those ceilings (sign-off's placement figure in the record
runs of the final layouts).

In func the controller's clock is gated off and its outputs are constant,
so its func power is that of its clock gate and leakage. Each wrapper adds
read_select_q on the free clock, about 6 uW at its clock pin, and its
capture register now takes the clock only after a read (section 6.3).
The workload power of the final layouts is 38.334 mW for koloa_thp,
43.449 mW for koloa_thp_160 and 38.130 mW for koloa_thp_sq, against
40.771, 46.202 and 40.665 mW for releases 2.0 and 2.1 (sign-off's power
check at the typical corner, record runs of the final layouts). The power
of each unit at 140 MHz (make unit-power on the record runs, releases 2.0
and 2.1 from the power instances of the release 2.2 run) is given in the
table below in mW.

==================================== ========= ========= ========= =========
Unit                                 koloa_thp koloa_thp koloa_thp koloa_thp
                                     2.0       2.3       _sq 2.1   _sq 2.3
==================================== ========= ========= ========= =========
SRAM wrappers                        6.97      5.09      6.93      4.81
memory test                          0         0.01      0         0.01
clock tree                           9.32      8.70      9.15      8.61
repair, hold and port buffers        1.15      1.18      1.06      1.13
factorization engine                 5.80      5.82      5.77      5.80
rotation array                       6.99      6.92      7.16      7.07
cancellation                         3.54      3.59      3.58      3.68
total                                40.77     38.33     40.66     38.13
==================================== ========= ========= ========= =========

The smaller units are left out of the table, so the rows do not
add up to the total. The wrappers draw 1.9 to 2.1 mW less than before
because each capture register loads only after a read, and the memory test
itself draws 0.01 mW in func.

A memory-test run was measured on one macro's test (u_rot0a, 9,735 core
cycles at 140 MHz), simulated on the final netlist and timed with the
typical parasitics of sign-off (make power-mbist). The same run's power
gives the static IR drop on each supply net, with every strap of the
block's supply pins as a source, beside sign-off's drop at the workload's
power. The figures are given in the table below.

=================================== ================ ================
Figure                              koloa_thp        koloa_thp_sq
=================================== ================ ================
memory-test run                     19.90 mW         19.39 mW
of which sequential                 11.48 mW         11.43 mW
of which clock                      6.89 mW          6.59 mW
of which combinational and macros   1.53 mW          1.37 mW
workload run                        38.334 mW        38.130 mW
static IR drop, memory-test run     0.435 mV (VDD)   0.632 mV (VDD)
                                    0.426 mV (VSS)   0.460 mV (VSS)
static IR drop of the workload      0.636 mV         0.792 mV
=================================== ================ ================

A memory-test run draws about half the workload power, and its static IR
drop on either supply net lies below the workload's on both layouts. The
memory-test drop comes from the project's own analysis (make power-mbist),
the workload's from sign-off's (record runs of the final layouts); both
feed the grid over the straps of the supply pins.

7. Clocks
=========

7.1 Domains
-----------

The block has three clocks, listed in the table below with their periods in
the two speed grades of section 7.4.

============ ============ ============ ============ =============== ==================
SDC clock    Port         Period,      Period,      Uncertainty     Relation
                          140 MHz      160 MHz      setup / hold
============ ============ ============ ============ =============== ==================
core_clk     clk          7.142 ns     6.25 ns      0.21 / 0.05 ns  main clock
axi_clk      s_axi_aclk   14.284 ns    12.5 ns      0.42 / 0.05 ns  synchronous
rpt_clk      rpt_clk      8.0 ns       8.0 ns       0.25 / 0.05 ns  asynchronous
============ ============ ============ ============ =============== ==================

7.2 Phase of the AXI clock
--------------------------

s_axi_aclk is divided outside the block from the source of clk and enters on
its own port. Every rising edge of s_axi_aclk coincides with a rising edge of
clk, so it rises with every other clk edge. The constraints create axi_clk with
twice the core period and time all paths between core_clk and axi_clk as a
single-cycle path of one core period (7.142 ns, or 6.25 ns at 160 MHz).

The arrival of s_axi_aclk at its port may differ from that of clk by at most
0.20 ns either way. The constraints add this 0.20 ns to the uncertainty of the
capturing clock on all paths between core_clk and axi_clk, for setup and for
hold, which gives the figures in the table below.

============ ============ =============== ===============
From         To           Setup (ns)      Hold (ns)
============ ============ =============== ===============
core_clk     axi_clk      0.42 + 0.20     0.05 + 0.20
axi_clk      core_clk     0.21 + 0.20     0.05 + 0.20
============ ============ =============== ===============

Inside the block the axi_clk tree is delayed onto the core tree, so that the
AXI registers are clocked with the core registers they exchange data with
(section 11.1). The timer already counts the skew between the two trees in
the slack of each path, so the skew takes no share of the uncertainty. Two
rules apply at both corners. Every setup and hold slack between the two
clocks, with the 0.20 ns in the uncertainty, must be positive. The clock
arrivals at a core register and an AXI register that exchange data must lie
within 2% of the core period of each other (0.143 ns at 140 MHz and 0.125 ns
at 160 MHz), the tolerance that sign-off applies to registers on port paths
around their mean arrival. Release 2.0 has one layout for both grades, so it
is held to 0.125 ns. The integrator must hold the port arrival difference as
a chip-level constraint.

7.3 Report clock
----------------

rpt_clk is asynchronous to both other clocks, and only the report FIFO
crosses between them. Its Gray-coded pointers, its clear requests and
acknowledges, the quiesce level and the idle answer each cross through the
two-flop synchronizer thp_sync. The FIFO words cross as held data, which the
core side reads no earlier than three core cycles after the write pointer
moves. The constraints bound each of these paths to one core period
(7.142 ns, or 6.25 ns at 160 MHz), the shorter of the two periods in either
grade, so that the bits of one Gray step arrive within one period of either
clock, and they have no hold check. In capture the test protocol keeps this
true (section 9).

7.4 Speed grades
----------------

Release 2.0 runs at two speed grades. The 140 MHz grade is that of the
earlier releases. The 160 MHz grade runs the precoder at 20 Msym/s per
stream, with the same eight core cycles a vector. Both grades are one
layout and one netlist. The grade is the set of clock periods at which the
chip runs the block, and sign-off judges the one layout twice, in the
configurations koloa_thp (140 MHz) and koloa_thp_160 (160 MHz). Each
includes the locked limits of its grade and the shared description of the
layout (signoff/koloa_thp_block.toml). The figures of the two grades are
given in the table below.

==================================== ========================= =========================
Figure                               140 MHz grade             160 MHz grade
==================================== ========================= =========================
core_clk period                      7.142 ns                  6.25 ns
axi_clk period                       14.284 ns (70 MHz)        12.5 ns (80 MHz)
rpt_clk period                       8.0 ns (125 MHz)          8.0 ns (125 MHz)
setup uncertainty, core, AXI, report 0.21, 0.42, 0.25 ns       0.21, 0.42, 0.25 ns
hold uncertainty                     0.05 ns                   0.05 ns
port budgets (Koloa-THP Interface    2.9 to 7.9 ns by port     the same
Specification, section 2.2)
max delay, report crossings and      7.142 ns                  6.25 ns
reset ports
AXI against core register skew       0.143 ns                  0.125 ns
setup slack, slow corner, func       at least +0.5 ns          at least +0.10 ns
hold slack, fast corner              at least 0 ns             at least 0 ns
workload power at typical            at most 41.0 mW           at most 46.9 mW
vector rate                          17.5 million a second     20.0 million a second
engine time for one set              265 us                    232 us
sign-off configuration               koloa_thp                 koloa_thp_160
design description                   design.json               design_160.json
mode constraints                     koloa_thp_func.sdc,       koloa_thp_160_func.sdc,
                                     koloa_thp_shift.sdc,      koloa_thp_160_shift.sdc,
                                     koloa_thp_capture.sdc     koloa_thp_160_capture.sdc
==================================== ========================= =========================

The grade sets the core period and what is derived from it: the AXI period
of twice the core period, the single-cycle paths between core_clk and
axi_clk (section 7.2), the max delay of one core period on the report
crossings (section 7.3) and on the reset ports, and the skew bound of 2% of
the core period. Nothing else changes with the grade. The function, the
register map, the cycle schedule (8 cycles a vector, 37,066 cycles a set
and a latency of 14 cycles against the bound of 16), the report clock, the
uncertainties, the modes with the scan shift at 25 MHz, the outline, the
pins and their order, the layers and the approved cell list are those of
the 140 MHz grade. The port budgets stay the same in nanoseconds, because
the delays of the neighbours outside the block do not shrink with the
clock, so a port path loses inside the block all that the period loses.
The minimum reset lengths are given in nanoseconds and hold for both grades
(section 8.4).

The constraints are one set, arranged by clock and interface.
constraints/koloa_thp_func.sdc takes the core period from the Tcl variable
::koloa_core_period, 7.142 ns when it is not set, and derives from it the
AXI period and the max delays of the report crossings and reset ports. The
port budgets and uncertainties are written in nanoseconds and are the same
for both grades. The files of the 160 MHz grade
set the variable to 6.25 and read the 140 MHz files, and every file clears
the variable at its end, so that constraints read after it start again
from 7.142 ns. The shift and capture clocks are 40 ns in both grades. The
project's skew check (make check-clock-skew) takes 2% of the core period of
the grade that it runs at, and make signoff runs it at both.

The layout is built against the 160 MHz grade. Synthesis and every timing
repair read its constraints, and setup repair after the tree and in the ECO
aims at 0.15 ns (flow/margins.mk). That is the bar of +0.10 ns at the slow
corner, kept as room for later metal changes, and 0.05 ns by which
extraction of the routed layout has moved slack against the flow's
estimate. Release 1.2 was built with 0.55 ns for its bar of +0.5 ns at
140 MHz. At 6.25 ns that margin would close the block at about 5.70 ns
(175 MHz), and spend area and power that the bars of this section do not
leave. The 140 MHz grade follows from the 160 MHz one. A path captured on
core_clk has 7.142 - 6.25 = 0.892 ns more at 140 MHz, and one captured on
axi_clk twice as much, so +0.10 ns at 160 MHz gives at least +0.99 ns
against the bar of +0.5 ns. The paths within the report domain do not
change with the grade.

The final layout of release 1.2 was timed at 6.25 ns to decide the RTL work
of release 2.0 (run record Release 1.2 Layout at 160 MHz). make grade-paths
sorts the worst path of every endpoint into path groups, at the slow corner
in func mode with 5% OCV on sign-off's parasitics, and counts the endpoints
below 0 and below the room of +0.10 ns. The table below gives the groups,
leaving out those with more than +0.95 ns at 6.25 ns (other ports, scan,
SRAM address and write data, and the AXI and report domains).

======================================= ========= ========== ========== ======= ==========
Group                                   Endpoints 7.142 ns   6.25 ns    Below 0 Below
                                                                                +0.10 ns
======================================= ========= ========== ========== ======= ==========
SRAM reads                              480       +0.825 ns  -0.067 ns  1       1
engine division and partial products    161       +1.031 ns  +0.139 ns  0       0
engine CORDIC                           1,566     +0.948 ns  +0.056 ns  0       5
engine, other                           1,458     +0.861 ns  -0.031 ns  1       2
cancellation recurrence                 422       +0.869 ns  -0.023 ns  1       1
CMAC ring                               644       +1.001 ns  +0.109 ns  0       0
ifft_ready input                        393       +1.092 ns  +0.200 ns  0       0
AXI inputs                              53        +4.945 ns  +3.080 ns  0       0
AXI outputs                             37        +5.276 ns  +3.491 ns  0       0
axi_clk to core_clk                     141       +2.184 ns  +1.292 ns  0       0
core_clk to axi_clk                     37        +3.632 ns  +2.740 ns  0       0
rpt_clk to core_clk                     34        +5.298 ns  +4.405 ns  0       0
core_clk to rpt_clk                     7         +6.291 ns  +5.399 ns  0       0
reset recovery and removal              812       +1.681 ns  +0.789 ns  0       0
other core registers                    888       +1.234 ns  +0.342 ns  0       0
all endpoints                           14,828    +0.825 ns  -0.067 ns  3       9
======================================= ========= ========== ========== ======= ==========

The three endpoints below 0 are the read data of u_fbb (A_DOUT[21] into
u_fbb.rd_data[21]), the rounding and saturation of a rotation word in the
engine (u_factor.word[1] into u_factor.rot1_wr_data[45]) and the second cycle of
the cancellation step (u_cancel.two_q[1] into u_cancel.sum_re_q[18]). The
other six below +0.10 ns are five CORDIC stage adders, at +0.056 to
+0.083 ns, and a second bit of the same rotation word. Hold does not depend
on the period. At the fast corner every group meets it in both modes at
6.25 ns, with +0.022 ns at worst (scan_in[1] into a scan input of the
engine), and the paths between core_clk and axi_clk keep +0.130 ns or
more.

No group needs an RTL change, and none can take a cycle more. The read
data of a macro is due at the datapath in cycle 2 of the slot (section 4.2),
the cancellation step from v(k) to v(k+1) is fixed at two cycles (section
4.1), and the rotation words are written in the four cycles of the ROTATE
state that SET_CYCLES counts. A cycle added to any of them would show in the
latency, the slot or the register. Each failing group lies within 0.07 ns
of zero, and the layout closes it. Built against 6.25 ns with the margin
above, the layout places and sizes these paths for the shorter period,
which the layout of release 1.2, built against 7.142 ns, had no cause to do.
A first layout built in this way read +0.268 ns of setup at 160 MHz and
+1.160 ns at 140 MHz in sign-off, and +0.074 ns of hold. The groups with
little room, the CORDIC stages, the CMAC ring and the ifft_ready input, are
held by the same margin. ifft_ready drives the enables of the output queue
directly (Koloa-THP Interface Specification, section 1), so with its budget
of 3.2 ns it has 6.25 - 3.2 - 0.21 = 2.84 ns inside the block before the
setup of the register.

The read path of a macro runs from the macro's clock pin to the capture
register of thp_sram. The macro is clocked by the SRAM branch, which leads
the registers by 1.0 ns at the slow corner in both grades (SRAM_CLOCK_LEAD,
section 11.1), and the first layout built against 6.25 ns had a lead of
1.08 ns. At 6.25 ns the macro's clock edge therefore comes 7.25 ns before
the capture edge. The macro takes 5.3 to 5.5 ns from clock to read data at
the slow corner, or 5.565 to 5.775 ns with the late derate of 5%. With the
setup of the capture register (0.325 ns) and the core uncertainty
(0.21 ns), 0.94 to 1.15 ns are left for the read data wire, the enable
multiplexer of the capture register and the derates of the two clock paths.
At 7.142 ns the same path has 0.892 ns more. The lead takes from the setup
of address and write data into the macros what it gives the read, and that
group keeps +3.01 ns at 6.25 ns.

The AXI ports keep their budget of 7.9 ns in and out. At 80 MHz a port path
has 12.5 - 7.9 - 0.42 = 4.18 ns inside the block, against 5.96 ns at
70 MHz. Every AXI port is registered on axi_clk, so the path inside is one
register and at most a gate, and in the layout of release 1.2 at 6.25 ns
the inputs keep +3.08 ns and the outputs +3.49 ns. The phase rule of
section 7.2 holds unchanged at 80 MHz. s_axi_aclk is divided by two from
the source of clk, each of its rising edges falls on a rising edge of clk,
and its arrival at the port may differ from that of clk by at most 0.20 ns.
The 0.20 ns stays in the uncertainty of the paths between the two clocks,
which are single-cycle paths of 6.25 ns and keep +1.29 ns (axi_clk to
core_clk) and +2.74 ns (core_clk to axi_clk) on that layout. The skew
between the AXI and core registers that exchange data must stay within
0.125 ns.

The report clock stays at 8.0 ns, and the core period is still the shorter
of the two. The report crossings are bounded by one core period, 6.25 ns,
and keep +4.41 ns (rpt_clk to core_clk) and +5.40 ns (core_clk to rpt_clk)
on the layout of release 1.2 at 6.25 ns. A FIFO word is read no earlier
than three core cycles, 18.75 ns, after its write pointer moves. The core
reset sequence waits 16 core cycles for the answer of the report side,
which is 12% less time at 160 MHz, so the lowest report clock at which the
answer comes in time rises. Section 8.3 gives the bounds of both grades.

The locked testbench runs at both grades. Sign-off adds the period of the
first clock of the design description to every testbench run, so the
configuration koloa_thp_160 names a description of its own,
design_160.json, with clocks of 6.25, 12.5 and 8.0 ns and the files and
runs of design.json. Its testbench, gate-level simulation and workload power
then run at 6.25 ns. All twelve runs pass at both periods. One run chose
its report period for a phase against the 7.142 ns core clock.
+test=rpt_reset_symbol runs at 7.05 ns, because at some report clocks
(11.3 ns is one) the engine takes the set stored behind its own before the
link has finished the next set, and the case of the run does not arise. At
6.25 ns the case still arises: the run checks STATUS.EST_SET_READY before
the reset and the hunt on the cut set after it, and passes. Both
descriptions therefore keep the same report periods.

The bar of workload power at typical is 41.0 mW at 140 MHz, that of release
1.2. At 160 MHz the same energy per vector, 2.34 nJ, gives
41.0 x 160 / 140 = 46.9 mW. Each bar is a goal of its own sign-off
configuration and is judged on the workload run of its own design
description. The table below gives the figures.

====================================== ========================== ==========================
Layout                                 140 MHz                    160 MHz
====================================== ========================== ==========================
bar                                    41.0 mW                    46.9 mW
release 1.2                            40.59 mW                   not run
first layout built against 6.25 ns     41.48 mW                   47.04 mW
release 2.0                            40.77 mW                   46.20 mW                  
====================================== ========================== ==========================

The first layout was over both bars because its clock tree came out with
larger leaves than that of release 1.2, 6.7 registers a leaf buffer over
spans of 83 um against 5.9 registers and 75 um, and so with larger leaf
buffers. The placement of release 2.0 is denser (PLACE_DENSITY 0.65 against
0.60), and its tree has 1,183 buffers and 85 gates, with 857 leaves of the
core clock driving 7.2 registers each, against 1,439 buffers and 1,053
leaves of 5.9 registers in release 1.2 and 1,070 buffers in release 1.0.
Clock network power is 9.59 mW at 140 MHz (release 1.2: 9.31 mW), and the
workload power keeps 0.23 mW under the bar at 140 MHz and 0.70 mW at
160 MHz (run record Release 1.2 Layout at 160 MHz, section 4). Small
changes of the placement have moved the tree's power by up to 0.9 mW in
earlier layouts, so the margin at 140 MHz is thin.

8. Resets
=========

8.1 Synchronizers
-----------------

Each clock domain has its own active-low reset port and one reset synchronizer,
thp_reset_sync, of two flops. The synchronized reset is asserted and released
only right after an edge of its own clock, which must run during reset, so a
reset never changes a register at a random phase against the clock that reads
it. All other flops with a reset use an asynchronous reset pin driven by the
reset of its domain, which in the core is core_rst_n from the reset controller
of section 8.3. The report side sees the state of the core, and the core the
state of the report side, only through thp_sync. The AXI slave reads the core's
quiesce level directly, because axi_clk is synchronous to core_clk. In the
test modes, shift and capture, test_mode passes each port reset straight to
its domain.

8.2 Reset of one domain alone
-----------------------------

The effect of each reset asserted alone is given in the table below.

=============== ===================================================================
Reset           Effect
=============== ===================================================================
rst_n           closes the AXI and report ports, then clears the datapath,
                sequencer, engine, estimate writer, register file, memory
                test controller and both sides of the report FIFO, and marks
                both banks invalid
s_axi_aresetn   returns the AXI slave to idle and drops outstanding responses,
                and leaves the register file unchanged
rpt_rst_n       clears both sides of the report FIFO, and the estimate writer
                drops a partial set but keeps a whole set already stored
=============== ===================================================================

No port accepts a transfer while the logic behind it is in reset:

* sym_ready is low until a valid coefficient set is active,
* rpt_ready is low while either side of the report FIFO is in reset, and until
  both pointers are cleared,
* awready, wready and arready are low while either the AXI or the core domain is
  in reset.

While the memory test runs, sym_ready is low and the estimate writer takes
no beat from the report FIFO, which lowers rpt_ready when it is full
(section 6.5).

The symbol input and the estimate writer regain framing by a hunt. The input
discards words up to and including the first word with sym_last that it
accepts, and it hunts after a core reset, power-up included. The writer
discards beats up to and including the first beat with rpt_last that it takes
from the report FIFO, and it hunts after a core reset and whenever the FIFO is
cleared. Which reset makes which stream hunt, and what that costs at the
ports, is given in the Koloa-THP Interface Specification, section 6.3.
Framing is regained without a reset of the neighbours. Words and beats
discarded by a hunt are not counted in SYMS_DROPPED or SETS_DROPPED, and in
releases 1.3 and 2.0 they set neither SYM_DROP nor SET_DROP, so a set cut by
a reset is not counted either. Only a malformed symbol that arrives after
framing is gained is counted, and a malformed set only when it also begins
while EST_EN is 1.

8.3 Core reset sequence
-----------------------

A core reset first closes the AXI and report ports and only then resets the
core, so that no port accepts a transfer that the core cannot finish. The
sequence is run by thp_reset_ctrl in core_clk:

1. rst_n low is synchronized into core_clk by u_core_rst_sync as the request
   core_rst_req_n.
2. thp_reset_ctrl raises core_quiesce in the next cycle. The AXI slave opens
   no new handshake from its next edge on. A handshake already opened is
   completed and handed to the register file. The report side receives
   core_quiesce through thp_sync and drops rpt_ready.
3. Each side answers with an idle level. The AXI answer (axi_idle) is read
   directly, because the two clocks are synchronous. The report answer
   (rpt_idle) is synchronized back into core_clk. The controller ignores the
   answers for 16 core cycles (QUIESCE_WAIT), because an idle answer from
   before the request can still be in the report synchronizers.
4. When both answers are seen, the internal core reset core_rst_n is asserted.
5. core_rst_n is released when the request has been high for 28 consecutive
   core cycles (REQUEST_LINE). core_quiesce falls one cycle later and the AXI
   side reopens. The report side reopens when it sees core_quiesce low and the
   clear handshake of the FIFO pointers has finished.

Once the request has been low for one cycle, the whole sequence runs to its
end, whatever the further length of rst_n. The request also runs through a
line of 28 flops without reset. Its far end resets the controller itself,
which defines the controller's state at power-up and asserts core_rst_n even
if an idle answer never comes, for instance because rpt_clk has stopped. In
the test modes (test_mode = 1) core_rst_n follows rst_n directly.

The events of the sequence are given in the table below, counted in core_clk
edges. Edge 1 is the first edge that samples rst_n low, or high for the
release.

=================== ============ ==============================================
Phase               Edge         Event
=================== ============ ==============================================
after rst_n falls   2            core_rst_req_n low
                    3            core_quiesce high
                    4 to 18      idle answers ignored
                    19           first edge that reads both answers,
                                 core_rst_n low after it when both are idle
                    30           core_rst_n forced low by the request line
after rst_n rises   2            core_rst_req_n high
                    31           core_rst_n released
                    32           core_quiesce low, ports may reopen
=================== ============ ==============================================

If rst_n is low for at least 19 core cycles, core_rst_n is already asserted
when rst_n rises, and the release follows at edge 31. A request of one cycle
holds core_rst_n low for 13 cycles and a two-cycle rst_n pulse for 14. The
hold is never shorter than eight cycles.

The 16-cycle wait covers the slowest answer. The first clean sample of
core_quiesce in rpt_clk comes up to two rpt_clk periods after it rises, because
the first synchronizer stage can resolve to the old value. The second stage
follows one rpt_clk edge later, and at the next edge rpt_ready falls and the
idle answer rises. The answer then crosses back in up to three core periods.
It must be in place at edge 19, which is 16 core periods after core_quiesce
rose::

    4 T_rpt + 3 T_core <= 16 T_core, so T_rpt <= 13 T_core / 4.

The report clock is the same in both grades, while the core cycles are 12%
shorter at 160 MHz, so the wait is shorter in time. At 125 MHz the answer
takes 4 x 8.0 + 3 x 7.142 = 53.4 ns (7.5 core cycles) against a wait of
16 x 7.142 = 114.3 ns at 140 MHz, and 4 x 8.0 + 3 x 6.25 = 50.75 ns
(8.1 core cycles) against 16 x 6.25 = 100 ns at 160 MHz. The same wait keeps
a stale idle answer from being taken while 2 T_rpt < 13 T_core, because the
sample behind an answer read at edge 19 was taken at least
13 T_core - 2 T_rpt after core_quiesce rose. The AXI answer is in place by
edge 14 in the worst case, a write and a read both handed over in the first
AXI cycle after core_quiesce rose. The response channels are not waited
for, so a master that holds s_axi_bready or s_axi_rready low cannot hold the
core reset off.

If rpt_clk is slower than the first bound, the sequence can wait past
edge 19. The forced reset at edge 30 still finds the report side closed
while 4 T_rpt + 3 T_core <= 27 T_core. Below that, or with rpt_clk stopped,
the core reset can start while rpt_ready is still high. Up to two beats can
then enter the FIFO, and they are cleared with it. The bounds on the report
clock in each grade are given in the table below.

============================== ==================== =================== ===================
Bound                          Rule                 140 MHz grade       160 MHz grade
============================== ==================== =================== ===================
answer in place at edge 19     T_rpt <= 13 T_core/4 23.2 ns (43.1 MHz)  20.3 ns (49.3 MHz)
stale answer never taken       T_rpt < 6.5 T_core   46.4 ns (21.6 MHz)  40.6 ns (24.7 MHz)
report side closed at edge 30  T_rpt <= 6 T_core    42.8 ns (23.4 MHz)  37.5 ns (26.7 MHz)
============================== ==================== =================== ===================

Each bound on the frequency rises by 14% at 160 MHz, and the report clock of
125 MHz stays well above all of them.

8.4 Minimum reset lengths
-------------------------

Each reset must be held low for at least the time given in the table below,
which is the same in both speed grades. The clocks of the domain must run
while the reset is low. Each time is the cycle count of its rule at the
clocks of the 140 MHz grade, the slower ones, rounded up, so it spans at
least that count in either grade. The table gives the cycles that it spans
in each grade.

=============== ======== ================ ================ ==================================
Reset           Minimum  140 MHz grade    160 MHz grade    Set by
                low time
=============== ======== ================ ================ ==================================
rst_n           14.3 ns  2 core cycles    2.29 core cycles capture by u_core_rst_sync, after
                                                           which the sequence is self-timed
s_axi_aresetn   229 ns   16 AXI cycles    18.3 AXI cycles  the AXI master and interconnect
                                                           that share the reset, the slave
                                                           itself needs three cycles
rpt_rst_n       16 ns    2 rpt_clk cycles 2 rpt_clk cycles capture by u_rpt_rst_sync, after
                                                           which the FIFO clear handshake
                                                           runs to its end
=============== ======== ================ ================ ==================================

Times taken from the 160 MHz periods (12.5 ns for rst_n and 200 ns for
s_axi_aresetn) would be short at 140 MHz, and a minimum given in cycles
would change in time with the grade. The locked testbench holds its
minimum-length resets for 2 x 7.142 = 14.284 ns, 16 x 14.284 = 228.5 ns and
2 x 8.0 = 16 ns at either period (+test=reset_min, +test=sweep_axi,
+test=sweep_rpt and +test=core_phases). These are no longer than the times
of the table, so the runs cover them in both grades.

A low level held across one core edge, with setup and hold met at the first
synchronizer stage, is taken as a request, so two cycles guarantee one clean
sample. Everything that must finish before the core is reset, every
synchronizer of the report round trip, the slowest report clock and an AXI
access already accepted, is covered inside the sequence by the 16-cycle wait
of section 8.3 and not by the length of rst_n.

The AXI slave is cleared within two s_axi_aclk edges of sampling its reset,
and a request cleared there has its acknowledge low within one core cycle
more. The next request waits for that acknowledge in any case. The figure of
229 ns, 16 AXI cycles at 70 MHz, leaves room for the master and interconnect
on the same reset.

The report reset is taken in two rpt_clk edges. The write side of the FIFO then
holds its clear request until the core side has answered through its
synchronizers, which takes about three core and three rpt_clk periods, and
rpt_ready stays low until the clear is done, whatever the length of rpt_rst_n.

8.5 Power-up
------------

The registers of the controller are reset by the far end of the request line,
which settles from core_rst_req_n alone. Whatever the power-up state, a
captured rst_n pulse reaches the far end at edge 30 and puts the controller
into its reset state with core_rst_n low. All core registers are therefore
defined 30 core edges after rst_n falls, for any pulse of at least the
minimum of section 8.4.
Before that edge the core outputs sym_ready, ifft_valid, ifft_last and
ifft_data can take any value.

All three resets must be asserted together at power-up. The AXI slave opens
only while core_quiesce is low, and its minimum reset of 229 ns already spans
the 30 core edges (32 core cycles at 140 MHz and 36.6 at 160 MHz). The
report side, however, runs its clear handshake against the core side of the
FIFO, which is undefined until edge 30. At power-up rpt_rst_n must therefore
be held low until at least 214.3 ns after rst_n falls in either grade, which
is 30 core cycles at 140 MHz and 34.3 at 160 MHz. With a shorter report
reset rpt_ready can rise before the core is defined, and a four-state
simulation of the synthesized netlist leaves it unknown. A beat taken then would be cleared when the core
reset starts, but the port would have accepted a transfer while the logic
behind it was in reset. The minimum lengths of section 8.4 apply to all
later resets.

9. Modes
========

The block has three modes, named func, shift and capture in the constraints
and in sign-off. Shift and capture are the two halves of the scan test of
section 11.5. From release 2.2 every configuration (koloa_thp, koloa_thp_160
and koloa_thp_sq) is signed off in all three. Their settings are listed in
the table below.

======= ============================ ========= ========= ==================
Mode    Clocks                       scan_en   test_mode Use
======= ============================ ========= ========= ==================
func    7.142, 14.284 and 8.0 ns,    0         0         operation
        or 6.25, 12.5 and 8.0 ns
        at 160 MHz
shift   every clock port at 40 ns    1         1         scan shift
capture every clock port at 40 ns    0         1         scan capture
======= ============================ ========= ========= ==================

In both test modes test_mode bypasses the reset synchronizers, so each reset
port drives its domain directly, and every port has a budget of 12.0 ns in
and out. In shift mode scan_en enables all clock gates and selects the scan
input of all flops. In capture mode every flop takes its functional input and
every clock gate follows its enable.
The memory test of section 6.1 runs in func, and test_mode rejects its
start in both test modes.

A pattern captures with one of two procedures. Core capture (capture_core)
pulses clk and s_axi_aclk once, together, and report capture
(capture_report) pulses rpt_clk once, alone. One
pulse on all three clocks is not used, because the report tree reaches its
registers more than 1 ns before the core tree (table below), and the
crossings from rpt_clk into core_clk would fail hold by up to 0.8 ns. With two
procedures no crossing between rpt_clk and the other clocks launches and
captures on one pulse. The report crossings therefore keep in capture their
bound of one core period and their false hold (section 7.3). The capture
protocol is the proof of that exception, and the constraints state it beside
the exception. clk and s_axi_aclk pulse together, so the paths between
core_clk and axi_clk are timed in capture as in func, with the 0.20 ns
arrival bound of section 7.2 in their uncertainty.

The mean clock arrivals at the registers in capture mode on the layout of
release 2.0 are given in the table below.

========== =========== =========== ===========
Clock      Slow        Typical     Fast
========== =========== =========== ===========
core_clk   1.696 ns    1.080 ns    0.737 ns
axi_clk    1.673 ns    1.043 ns    0.710 ns
rpt_clk    0.478 ns    0.304 ns    0.207 ns
========== =========== =========== ===========

Capture timing passes at every corner on the released layouts in all three
configurations (signoff run --only timing with the capture mode), so no
layout changes for it. The worst slacks are given in the table below. The
hold slack of release 2.0 in capture equals that in func.

============== =========== ============================ ============================
Configuration  Layout      Setup, slow corner           Hold, fast corner
============== =========== ============================ ============================
koloa_thp      release 2.0 +5.36 ns                     +0.031 ns
koloa_thp_160  release 2.0 +4.47 ns                     +0.031 ns
koloa_thp_sq   release 2.1 +5.26 ns                     +0.055 ns
============== =========== ============================ ============================

10. Floorplan
=============

10.1 Outline
------------

The die is a rectangle with a ratio of 1.6:1, with its long edge on the west.
The starting utilization of 52% counts cells and macros over the core area.
The ten macros take 10 x 596.48 x 118.78 = 708,499 um2.

The power ring needs a margin of 20.16 um (42 Metal2 tracks) on the east and
west and 22.68 um (six rows) on the north and south. For a die of W by 1.6 W
the core is (W - 40.32) by (1.6 W - 45.36) um, and its area must equal the
cell and macro area divided by 0.52. Until the RTL freeze the layout flow
(flow/floorplan.py) solved this for W from the cell area of each synthesized
netlist, rounded the core width up to whole sites (0.48 um) and the core
height to the nearest whole row (3.78 um). After the freeze the flow holds
the core at 1280.64 x 2067.66 um (make variable FROZEN_CORE in the Makefile,
commit 4799230) instead of sizing it from each synthesis. The outlines that
the derivation gives for the plan's cell estimate, for the run record First
Synthesis of the RTL and for the frozen RTL, and the utilization of the RTL
of each later release in the fixed outline, are given in the table below.

=================== ============ ================== ================== ===========
Basis               Cells (um2)  Core (um)          Die (um)           Utilization
=================== ============ ================== ================== ===========
plan cell estimate  550,000      1224.00 x 1976.94  1264.32 x 2022.30  52.0%
first synthesis     669,957      1281.60 x 2071.44  1321.92 x 2116.80  51.9%
frozen RTL          667,904      1280.64 x 2067.66  1320.96 x 2113.02  52.0%
release 1.1 RTL     651,765      1280.64 x 2067.66  1320.96 x 2113.02  51.4%
release 1.2 RTL     662,367      1280.64 x 2067.66  1320.96 x 2113.02  51.8%
=================== ============ ================== ================== ===========

The first row applies these margins to the plan's cell estimate. The plan's
own estimate of the die, with a ring margin of 17.5 um, was about
1258 x 2014 um.

The outline is fixed at the frozen RTL. The die is 1320.96 x 2113.02 um,
2,791,215 um2, with the core from (20.16, 22.68) to (1300.80, 2090.34) um. The
synthesized cell area is 21% over the plan, which is why the die is 9% larger
than the first row of the table. Rounding the core to rows leaves the die at
1.5996:1. The utilization rises to 58.5% after scan insertion, buffering and
repair (run record Release 1.0 Final Sign-Off).

Release 1.1 keeps this outline. Its clock gates take the place of the hold
multiplexers of the gated registers, so its cells take 2.4% less area and the
starting utilization in the fixed outline is 51.4%. Release 1.2 keeps the
outline too. Its spare cells and revision ties (section 10.5) raise the
synthesized cell area to 662,367 um2 and the starting utilization to 51.77%,
and its final layout reaches 58.87% (run record Release 1.2 Sign-Off). With
the outline frozen, the floorplan check requires the frozen core and a
starting utilization of at most 52%, so that only logic grown past the plan
fails it.

Release 2.3 keeps the outline, the macro places, the pins and the spare
places. The plan put the memory test at about 1,600 cells and 35,500 um2,
which raise the starting utilization to about 53.3% on koloa_thp and 63.3%
on koloa_thp_sq, over the start ceilings of the floorplan check. The outline
cannot grow, because the chip's slot and the pins are fixed, so the start
ceilings move to the figures of the release 2.3 RTL, and the final ceilings
of 70% and 73% stay. The RTL of release 2.3 starts at 52.87% on koloa_thp
and 62.87% on koloa_thp_sq (floorplan check of the final candidate
layouts), below the plan's estimate. The floorplan check takes start
ceilings of 52.9% and 62.9% from these figures (flow/floorplan_targets.json
and flow/sq/floorplan_targets.json), each with its reason written there,
and keeps its tolerances.

10.2 Macro column
-----------------

The ten macros stand in one column against the east edge of the core. Each
macro has its signal pins on its south edge on Metal2, so the macros are
placed in facing pairs. The upper macro of a pair is unrotated (R0) and the
lower one mirrored about the x axis (MX), so that both pin edges face a common
channel of 80 um. Back-to-back macros are 10 um apart under a placement
blockage, and each macro has a placement halo of 5 um for pin access. From
north to south the pairs are the estimate buffers, rotation pair 0, rotation
pair 1, the feedback pair and the input buffers. The column is flush with
the east and south edges of the core and is 5 x (2 x 118.78 + 80) + 4 x 10 =
1627.8 um tall. In the routed layout it leaves 440 um of the core free above
it for the engine and the register interface, and a band of 684 um on the
west for the logic.

The use of each region is given in the table below.

================================ ==============================================
Region                           Content
================================ ==============================================
Channels between facing macros   capture, address and write registers of
                                 thp_sram, the bank multiplexer, ties and hold
                                 buffers
West band, south                 symbol input, mapper and cancellation, beside
                                 the feedback and input buffer channels
West band, middle                rotation array and output queue, beside the
                                 rotation channels and the IFFT pins
North-west and north-east        register interface, report FIFO, estimate
                                 writer and engine, beside the estimate channel
================================ ==============================================

10.3 Pins
---------

The symbol and IFFT pins are on the west edge on Metal3, in the framer's and
the IFFT's port order. The symbol pins are centred on the input buffer
channel at a pitch of 1.68 um, and the IFFT pins are spread at 2.10 um
between the centres of the two rotation channels. On the north edge, on
Metal4 at a pitch of 2.88 um, the AXI4-Lite pins are centred on the logic
band and the report pins on the macro column. Clock, reset and scan pins are
on the south edge on Metal4 at the same pitch. The order along each edge is
given in the Koloa-THP Integration Notes.

Up to release 1.2 the pin stage derived these places from the placed
macros, so a macro that moved would have moved its pins. The chip's slot and
neighbours stay the same in release 2.0, so every pin must stay at its
place of release 1.2. flow/pin_place.tcl therefore places each signal pin
from flow/pin_places.csv, a list of the layer, shape and place of every
signal pin of the final layout of release 1.2 (built from commit 0b91d75).
The script flow/pin_list.py wrote the list once from that layout's DEF, and
both are committed. After placing the pins, the stage reads every pin back
and stops where one differs from its row, or where a port has no row or a
row no port. Supply pins are left to the power grid. The macros of release
2.0 keep their places of section 10.2: no path of the 160 MHz grade asked
for a move, so the list has not yet served a moved macro.

10.4 Power grid
---------------

Signals route on Metal2 to Metal5, and Metal1 is left to the cells and their
rails. The power grid has the Metal1 rails, TopMetal1 straps of 2.2 um at a
pitch of 37.8 um, TopMetal2 straps of 2.2 um at 75.6 um, and a ring of 5.0 um
on TopMetal1 and TopMetal2. The block's supply pins are on TopMetal2. The
TopMetal1 pitch is half that of TopMetal2, because the drop is set mostly by
the Metal1 rails between straps. The static IR estimate of the placed design,
vectorless and without the clock tree, fell from 2.58% to 0.95% on VDD and
from 2.46% to 0.92% on VSS with the shorter pitch (run record TopMetal1 Strap
Pitch). The macros' supply pins (VDD!,
VDDARRAY! and VSS!) run upright on Metal4, so Metal5 straps of 2.0 um at a
pitch of 20 um cross each macro and are joined to the TopMetal1 straps above.
That pitch puts at least one VDD strap over both the periphery and the array
pins in either orientation. Static IR drop must stay within 3% on each rail.

10.5 Spare cells and revision ties
----------------------------------

Release 1.2 is a base for later changes made in the metal and via layers
alone. It adds 51 clusters of spare cells (thp_spare_set, instance
spare_set) and takes the revision field of the ID register from tie cells
(thp_rev_ties). The function and the cycle schedule do not change. Release
2.0 keeps the clusters and ties at the same places, and every cluster is
whole again, because the function of the change of section 10.6 is now part
of the RTL.

Each cluster is one row of 15 kit cells, 50.88 um wide and 3.78 um high
(192.3 um2). Its cells are listed in the table below in their order from
west to east. The drives are the smallest on the approved cell list of
section 12, which leaves out sg13g2_inv_1 and sg13g2_buf_1. The kind names
the instance spare_set.spare_cNN.spare_KIND of cluster NN (00 to 50).

================== ================== ===== ============
Kind               Master             Count Width (um)
================== ================== ===== ============
tielo              sg13g2_tielo       1     1.92
nand2_0, nand2_1   sg13g2_nand2_1     2     1.92 each
nor2_0, nor2_1     sg13g2_nor2_1      2     1.92 each
inv_0, inv_1       sg13g2_inv_2       2     1.92 each
and2               sg13g2_and2_1      1     2.40
or2                sg13g2_or2_1       1     2.40
xor2               sg13g2_xor2_1      1     3.84
mux2               sg13g2_mux2_1      1     4.80
a21oi              sg13g2_a21oi_1     1     2.40
o21ai              sg13g2_o21ai_1     1     2.40
buf                sg13g2_buf_2       1     2.40
dff                sg13g2_sdfrbpq_1   1     16.80
cluster                               15    50.88
================== ================== ===== ============

The logic inputs of a cluster are tied low by the cluster's tie cell through
the net spare_set.spare_cNN.spare_lo, and the logic outputs are open. The
flip-flop has its D input tied low as well. Its clock pin is on clk, the
ungated root of the core tree, so the tree builder balances it with the core
registers. Its reset pin is on core_rst_n, so that the flop is known after
reset and a register added later is reset like the registers around it. SCE
is on scan_en, and the scan stitching puts SCD and Q into one of the
core_clk chains of section 11.2. A spare flip-flop never ends a chain,
because the end of a chain drives scan_out through a buffer, and its Q net,
renamed spare_set.spare_cNN.spare_dff_scan_q, goes only to the next scan
input. In the final layout of release 1.2 the core_clk chains hold 1,028 to
1,031 flops, and the rpt_clk and axi_clk chains are unchanged (section 11.2).

The places come from flow/spare_grid.py. It covers the standard-cell area,
which is the frozen core less the SRAM column with its halos and gaps, with
47 clusters, two of them in each channel between the SRAMs of a pair. By the
script's check on samples 2 um apart, every place of that area lies within
198 um (Manhattan distance) of a cluster centre, and the largest sampled
distance is 197.1 um. The requirement is that every placed standard cell lie
within 200 um of a cluster centre. The check is held 2 um inside it, because
a cell's centre need not fall on a sample. In the final layout of release
1.2 the farthest placed standard cell, _59173_ at (686.16, 1574.37) um,
lies 197.4 um from its nearest cluster centre (spare_c28), and no cell lies
over 200 um (make spare-cells).

Four more clusters stand at the centres of the control units' regions, taken
as the median place of each unit's cells in the final layout of release 1.1.
For u_rpt_fifo only the core side of the FIFO counts, because the rest of it
runs on rpt_clk. Its region is taken as the cells named after its core-clock
registers (out_data_q, out_valid_q, rd_bin_q, rd_gray_q, rd_ack_q, rd_clear_q
and wr_gray_seen_q), whose median in release 1.1 is (980.64, 1829.52) um. The
clusters are listed in the table below with their distance (Manhattan) from
the median of the same cells in the final layout of release 1.2, 48 of them
for u_rpt_fifo.

=========== ==================== ===================== ==================
Cluster     Units                Cluster centre (um)   From median (um)
=========== ==================== ===================== ==================
spare_c47   u_regs, u_axi        456.96, 2043.09       17.7
spare_c48   u_est_wr             1004.16, 1680.21      35.2
spare_c49   u_seq                663.36, 746.55        38.5
spare_c50   u_rpt_fifo           980.64, 1831.41       31.6
=========== ==================== ===================== ==================

The script writes the lower-left corner of each spare and revision cell to
flow/spare_places.csv and the cluster instances to rtl/thp_spare_set.sv.
Both files are committed with the script, and make spare-grid runs it again
and fails where its output differs from them.

ID[31:8] is the constant 0x4B5450, and ID[7:0] is the revision, 0x01 in the
base of release 1.2, 0x02 after the change of section 10.6 and in releases
2.0 to 2.2, and 0x03 from release 2.3 (Koloa-THP Interface Specification,
section 4.1). Each revision bit b
has a tie-high cell u_regs.u_revision.rev_hi_b (sg13g2_tiehi) and a tie-low
cell u_regs.u_revision.rev_lo_b (sg13g2_tielo) side by side. The 16 cells
form one row of 30.72 um below the u_regs cluster, with three rows between
them, and start at the west end of the cluster. In release 1.2 the net
u_regs.revision[0] is wired to rev_hi_0 and the net of each other bit b to
rev_lo_b. In release 2.0 the net of bit 1 is wired to rev_hi_1 and the net
of each other bit b to rev_lo_b, bit 0 included, so that the ties read 0x02.
In release 2.3 the nets of bits 0 and 1 are wired to rev_hi_0 and rev_hi_1,
so that the ties read 0x03.
The other cell of each pair has its output open. A new revision moves the wire of each
bit that changes to the other cell of its pair, which is a change of metal
and via layers only. Synthesis cannot fold the revision into the read logic
of ID as a constant, because the synthesis script holds the nets
u_regs.revision[7:0] with dont_touch and the tie cells carry the keep
attribute. The floorplan stage holds the nets in the same way.

Synthesis keeps the spare cells by their keep attribute and the tie nets
of the clusters by dont_touch. The layout flow gives the spare and revision
cells, and the nets that their tie cells drive, dont_touch at the start of
the floorplan stage (flow/spare_keep.tcl), before it removes dead logic and
splits the fan-out of tie nets. It places them with status FIRM before
global placement (flow/spare_place.tcl, sourced by flow/tapcell.tcl). The
spare flip-flops lose dont_touch only while the clock tree is built, because
the tree builder cannot connect the clock pin of a dont_touch cell, and get
it back after, together with their Q nets (flow/cts.tcl and
flow/post_cts.tcl). No stage therefore merges, resizes, buffers, moves or
removes a spare cell. In the final DEF of release 1.2 all 781 spare and
revision cells stand FIXED at their listed places, the GDS holds each of
them, and the revision reads 0x01 in the netlist and the DEF (make
spare-cells). From release 2.0 make spare-cells reads 0x02 and also checks
that the router can reach every open output of a spare or revision cell, on
a Metal2 track over the pin with a Via1 and a stub of one track pitch clear
of other nets. On the final layout of release 1.2 that check fails for 39 of
the 671 open outputs, rev_lo_0 among them (section 10.6).

The 765 spare cells take 9,809 um2, 1.5% of the 651,765 um2 of synthesized
cells of release 1.1 and 1.2% of the 850,250 um2 of cells in the final layout
of release 1.2, and the revision ties take 116 um2. The starting utilization
in the frozen core rises from 51.37% to 51.77%, under the 52% that the
floorplan check allows (section 10.1).

The spare cells add leakage, and the spare flip-flops add clock power at
their clock pins. From the cell_leakage_power of each master in the typical
Liberty, times its count, the spare cells leak 0.126 uW, about 1% of the
block's leakage in section 11.3. In the workload of sign-off's power check
the 51 spare flip-flops take 0.316 mW at their clock pins, and the other 714
spare cells take leakage alone (run record Release 1.2 Sign-Off). By the same
power of each instance, the clock tree grows from 1,216 buffers and 8.95 mW
in release 1.1 to 1,439 buffers and 9.08 mW, the SRAM branch and the delay
buffers included. On the earlier layout of commit 3dd4a71 a trace of the
spare flip-flops' clocks found only 7 buffers that serve nothing but spare
flip-flops. The spare flip-flops share their leaf buffers with core
registers, so the growth of the tree follows the new placement as much as the
spare set (run record Spare Cells and Revision Ties).

10.6 Metal-only change rev2
---------------------------

Release 1.3 is the first change made on the base of release 1.2, and is
named rev2. It adds two sticky flags to SAT_FLAGS, SYM_DROP (bit 4) and
SET_DROP (bit 5), and sets the revision to 0x02, so that ID reads 0x4B545002
(Koloa-THP Interface Specification, sections 4.1 and 4.2). The function and
the cycle schedule do not change otherwise. The change uses only cells that
the base already places: the spare cells of two clusters and the revision
ties of bits 1 and 3. No cell is added, removed, moved or resized.

From release 2.0 the function of rev2 is part of the RTL. SYM_DROP and
SET_DROP are bits 4 and 5 of the flag register of thp_regs, beside the four
flags of release 1.2, and follow the same rules as in release 1.3. The
revision ties read 0x02 (section 10.5), and no spare cell is used. The rest
of this section describes release 1.3 as it was built. Its change and
sign-off configuration are no longer on the main line, and releases 1.3 and
1.2 are built from a checkout of commit 0b91d75.

Each flag is held in a spare flip-flop, which keeps its clock on clk, its
reset on core_rst_n and its place in its scan chain. The clear term of each
flag comes from AXI-clock registers (wr_data[4] or wr_data[5], wr_addr,
wr_strb[0] and wr_req), so each flag flip-flop becomes the end of paths from
axi_clk, and its clock must arrive within 0.143 ns of theirs (section 7.2).
The change holds the clock tree, and no spare cell can move a clock arrival.
The two flip-flops were therefore chosen by their clock arrivals in the base
layout, among the free clusters nearest the logic that each flag joins,
before the gate-level plan was fixed. The table below gives them, with the
lower-left corner of each flip-flop and its clock arrival against those AXI
registers in the base layout. Early means that the flip-flop is clocked
before the AXI registers.

========= === ============================== ================ ================ ================
Flag      Bit Flip-flop                      Place (um)       Slow corner      Fast corner
========= === ============================== ================ ================ ================
SYM_DROP  4   spare_set.spare_c47.spare_dff  465.60, 2041.20  0.042 ns early   0.002 ns late
SET_DROP  5   spare_set.spare_c23.spare_dff  527.52, 1920.24  0.055 ns early   0.005 ns early
========= === ============================== ================ ================ ================

spare_c47 is the cluster of u_regs and u_axi (section 10.5), and spare_c23 is
a grid cluster. The pairs of core and AXI registers of the base lie within
-0.071 to 0.054 ns of each other at the slow corner and -0.029 to 0.041 ns at
the fast corner, against the same limit (section 11.1).

Each flag takes six cells of its own cluster. Their functions are given in
the table below, where clear is the clear term, drop the drop pulse that the
flag's counter counts, and read the read value bit of the flag (bit 4 or 5).

============== ===========================================================
Cell           Function
============== ===========================================================
and2           clear = write decode of SAT_FLAGS AND wr_data bit
inv, first     NOT flag
o21ai          next state = NOT((clear OR NOT flag) AND NOT drop)
dff            the flag, D from the o21ai, Q to the first inv and the a21oi
a21oi          NOT(read OR (read-address decode of SAT_FLAGS AND flag))
inv, second    read OR (read-address decode of SAT_FLAGS AND flag)
============== ===========================================================

The next state is drop OR (flag AND NOT clear). A drop in the cycle of a
clearing write therefore leaves the flag set, and the flag follows the drop
pulse itself, not the counter, so a saturated or cleared counter does not
change it. The drop pulse is taken in its inverted form from the existing
buffered pulse nets near the counters. The write decode of SAT_FLAGS,
wr_data[4] and wr_data[5], the read-address decode of SAT_FLAGS and the read
value bits are existing nets of u_regs. In the base the read value bits 4
and 5 are 0 while SAT_FLAGS is addressed, so the OR adds the flag to
SAT_FLAGS alone. The read path is cut at the input of the gate that ANDs the
read value bit with the read enable, and that input now takes the output of
the second inv. The flip-flop's Q keeps its branch to the next scan input,
so the chains of section 11.2 keep their order and lengths.

Each input that the change uses, the flip-flop's D included, leaves the tie
net of its cluster, and the rest of that net stays. The eight other logic
cells of spare_c47 and spare_c23 and every cell of the other clusters keep
their ties, unless hold repair takes one of them.

The revision moves two wires, as the table below shows. Bit 1's net moves
from rev_lo_1 to rev_hi_1, and rev_lo_1's output takes the open net that
rev_hi_1 had. Bit 0 cannot use its own pair: the base routed another net's
Metal2 on the only track over rev_lo_0's output, and moving that net is not
part of the change. Bit 0's load therefore moves to the tie-low net of bit 3,
the nearest bit that reads 0 in both revisions, and rev_hi_0 keeps
u_regs.revision[0] with its wire cut at the old load. Bits 2 to 7 stay on
their tie-low cells.

===== ========================= ================ =========================
Bit   Load of the ID read path  Revision 0x01    Revision 0x02
===== ========================= ================ =========================
0     _36183_ A2                rev_hi_0         rev_lo_3 (bit 3's net)
1     _36298_ A2                rev_lo_1         rev_hi_1
===== ========================= ================ =========================

The paths from axi_clk through the and2 and the o21ai are new hold paths
into core_clk, timed with 0.25 ns of hold uncertainty (section 7.2). The kit
has no delay cells, so hold repair could only take spare buffers
(sg13g2_buf_2) or unused two-input gates with both inputs joined, from
nearby clusters. The clear term of bit 4 takes wr_data[4] after the hold
buffers that the base already has on it. In the rev2 layout no new path
needed repair: at the fast corner the flag flip-flops' D inputs have hold
slack of 0.20 ns (SYM_DROP) and 0.09 ns (SET_DROP).

The change is confined to the metal and via layers below Metal5. The table
below gives the layers that it changes and those that it holds.

========================================== ==============
Layers                                     In rev2
========================================== ==============
base layers, up to and including Cont      unchanged
Metal1 to Metal4, Via1 to Via3             changed
Metal5, Via4                               unchanged
TopVia1, TopMetal1, TopVia2, TopMetal2     unchanged
========================================== ==============

At commit 0b91d75 the base's RTL, testbench, constraints and flow are those
of release 1.2, so that make rebuilds its database unchanged. The change
stands in eco/rev2/ as patches of the RTL, the reference model and the testbench, which
make applies to a copy under build/, and as a layout script. In the patched
RTL the flag logic is written in thp_regs, and spare_c47 and spare_c23 become
instances of thp_spare_cluster_ff, which holds the same cells under the same
names with the flip-flop's D and Q brought out to that logic. Equivalence
therefore matches each flag register by the name of its spare flip-flop. A
flip-flop renamed in the database would instead count as one cell removed
and one added. The patched testbench adds +test=drop_flags, which checks both
flags and the revision by the rules of the Koloa-THP Interface Specification,
section 4.2.

The layout script starts from the final routed database of the base, as make
rebuilds it. It finds the clusters and nets by query, connects the spare
pins and the revision nets, and routes only the change's new branches, while
the wiring of every other net is held and each touched net keeps its existing
wires. A plain incremental detailed route of the routed database would move
neighbouring nets and clock trunks whatever their wire type, and destroying
a touched net's wiring would lose its Metal5 and Via4 shapes. The script runs
at a fixed thread count, so that it gives the same layout each time.

At the same commit the change has a sign-off configuration of its own
(signoff/koloa_thp_rev2.toml, design koloa_thp_rev2), which includes the
locked limits as the base's does. Its [frozen] table starts from the base's
final routed database. It keeps the ports, pins, pin order, outline,
placement, base layers and clock tree, and holds Metal5, Via4, TopVia1,
TopMetal1, TopVia2 and TopMetal2 unchanged. Its goals allow no cell added,
removed, moved or resized, and at most twice as many rerouted nets as the
change connects. No clock net is rerouted.

In scan capture the two flip-flops now take the flag logic, where in the base
they took a tie. Their shift does not change. No scan patterns were made for
the base or the changed block. Patterns exist only for the layouts of
releases 2.0 and 2.1 (section 11.5).

10.7 Square derivative koloa_thp_sq
-----------------------------------

Release 2.1 adds koloa_thp_sq, a derivative of the block for a chip that
gives the precoder a square slot. It is the RTL of release 2.0 (commit
ec0d62b) unchanged, at the 140 MHz grade only, laid out in a square die
15.7% smaller than that of release 2.0. Its ports, clocks, modes, port
budgets, layers, approved cell list, register map and cycle schedule are
those of koloa_thp, and its pins keep their edges and their order. The
outline, the macro places, the logic regions, the SRAM branch, the power
grid, the pin places and the spare places were designed again for the
square, and this section gives them. Sections 10.1 to 10.6 describe
koloa_thp, whose outline, macros, pins and spare places release 2.0 keeps.

The make variable PRODUCT chooses the layout. make alone builds release 2.0
from flow/products/koloa_thp.mk, and make PRODUCT=koloa_thp_sq builds the
derivative from flow/products/koloa_thp_sq.mk in build/koloa_thp_sq, apart
from the files of release 2.0. The settings of a product name its frozen
core, flow constraints, setup margin, macro, pin and spare lists and
floorplan targets, and each own check reads the targets of the product that
it runs for. Sign-off judges the derivative in the configuration
koloa_thp_sq (signoff/koloa_thp_sq.toml) against the locked limits of
signoff/koloa_thp_sq.limits.toml. These are the limits of the 140 MHz grade
with a die area goal of at most 2,352,200 um2.

10.7.1 Outline
~~~~~~~~~~~~~~

The outline was derived once, from the synthesized cells and macros of
release 2.0, which take 1,375,070 um2 (51.93% of the core of release 2.0).
They fill 62% of the core of a square die with the ring margins of section
10.1, 20.16 um on the east and west and 22.68 um on the north and south.
The core width is rounded up to whole sites of 0.48 um and the height up to
whole rows of 3.78 um, so that the rounding can only lower the utilization.
The outlines of both products are given in the table below.

================================ ======================== ========================
Figure                           koloa_thp_sq             koloa_thp, release 2.0
================================ ======================== ========================
core                             1492.32 x 1489.32 um     1280.64 x 2067.66 um
sites by rows                    3,109 by 394             2,668 by 547
core origin                      (20.16, 22.68) um        (20.16, 22.68) um
die                              1532.64 x 1534.68 um     1320.96 x 2113.02 um
die area                         2,352,112 um2            2,791,215 um2
die height over width            1.0013                   1.5996
release 2.0's cells in the core  61.87%                   51.93%
starting utilization ceiling     62%                      52%
final utilization ceiling        73%                      70%
================================ ======================== ========================

The die is 15.7% smaller than that of release 2.0 and keeps within the
locked goal. Like the core of release 2.0, the core of the derivative is
frozen from its first run on (FROZEN_CORE in the settings of the product)
and is not derived again from a later synthesis, which could move the die
after the pins and the spare cells have been placed. Synthesized against
the 140 MHz grade, the netlist of the derivative fills 61.70% of
this core at the start (make PRODUCT=koloa_thp_sq check-floorplan).

Scan insertion, buffering, repair and hold buffers grew release 2.0 from
51.93% of its core at the start to 59.33% in the final layout. The final
layouts of releases 1.0 to 2.0 would fill 69.7% to 70.7% of the square
core, so the final ceiling of 70% of the floorplan check, which release 2.0
keeps, cannot hold for the derivative. Its final ceiling is 73%. That is its
start with the growth of release 2.0, 70.7%, and about 2.3 points
(51,000 um2) of room for the repair of a denser placement. The ceiling
bounds the growth of the logic only. Routability is judged by the
congestion map and the overflow of the global route (run record Release 2.1
Floorplan).

10.7.2 Macro arrangement
~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in facing pairs as in section 10.2. The upper macro of a
pair is unrotated (R0) and the lower one mirrored about the x axis (MX), so
that both pin edges face a channel of 80 um. Back-to-back macros are 10 um
apart under a placement blockage, and each macro has a halo of 5 um. The
column of five pairs of release 2.0 is 1627.8 um tall and does not fit the
core height of 1489.32 um. Four pairs make a column of
4 x (2 x 118.78 + 80) + 3 x 10 = 1300.24 um, so four pairs stand in a column
against the east edge of the core and the fifth stands apart.
flow/sq/macro_place.tcl places the macros from flow/sq/macro_places.csv,
whose places are given in the table below as lower-left corners.

================ ===================== ========= ================== ==================
Pair             Upper (R0), lower     x (um)    y of lower and     Channel, y (um)
                 (MX)                            upper (um)
================ ===================== ========= ================== ==================
estimate buffers u_est0, u_est1        916.00    1005.36, 1204.14   1124.14 to 1204.14
rotation pair 0  u_rot0a, u_rot0b      916.00    677.80, 876.58     796.58 to 876.58
rotation pair 1  u_rot1a, u_rot1b      916.00    350.24, 549.02     469.02 to 549.02
feedback         u_fba, u_fbb          916.00    22.68, 221.46      141.46 to 221.46
input buffers    u_inbuf0, u_inbuf1    20.16     22.68, 221.46      141.46 to 221.46
================ ===================== ========= ================== ==================

The column is flush with the east and south edges of the core, from x 916.00
to 1512.48 um and from y 22.68 to 1322.92 um, and leaves a strip of 189 um
free above it. The input-buffer pair is flush with the west and south
edges, from x 20.16 to 616.64 um and from y 22.68 to 340.24 um.

Each pair stands beside the units that write and read it. The feedback and
rotation pairs are read by the cancellation unit and the rotation array,
whose results leave through the IFFT pins on the west edge. As in release
2.0, their channels open to the west across the logic, and the two rotation
channels stand at the height of the IFFT pins, so that the path from the
channels through the rotation array and the output queue to the pins runs
straight west. The feedback pair stands at the foot of the column, beside
the cancellation unit in the south. The estimate buffers are written by the
estimate writer from the report stream on the north edge and read by the
engine. They top the column, under the strip where the report FIFO and the
estimate writer sit below the report pins, with the engine at the west end
of their channel. The input buffers are written from the symbol pins, so
they stand against the west edge with their channel opposite those pins,
and the symbol path enters the channel from the pins directly. The symbol
input sits at the west end of that channel and the mapper, which reads the
input buffers, at its east end.

A second arrangement was laid out through global route with the same
settings. It had the input buffers at the foot of the column and the
estimate pair on the north edge west of the column
(flow/sq/macro_places_north.csv). On the committed flow it routed with 84
overflowing gcells against 2 and 6% more wire, but kept 0.09 ns more setup
slack at global route. The arrangement above was chosen for its routing and
its data flow, and its final layout meets the setup bar with +0.857 ns. The
run record Release 2.1 Floorplan compares the two.

10.7.3 Logic regions
~~~~~~~~~~~~~~~~~~~~

The placer is given no region, and the units settle beside the macros and
pins that they serve. The table below gives the span of the cells named
after each unit (10th to 90th percentile in x and in y) in the first routed
layout.

===================== ============================== ==========================================
Unit                  Span (um)                      Beside
===================== ============================== ==========================================
symbol input          x 53 to 239, y 166 to 370      symbol pins, in the input-buffer channel
mapper                x 392 to 613, y 170 to 355     east end of the input-buffer channel
cancellation          x 558 to 855, y 117 to 484     between the input buffers and the
                                                     feedback channel
sequencer             x 437 to 912, y 378 to 548     west end of the channel of rotation pair 1
rotation array        x 181 to 588, y 454 to 820     IFFT pins, at the height of the rotation
                                                     channels
output queue          x 36 to 200, y 552 to 794      IFFT pins on the west edge
factorization engine  x 141 to 879, y 820 to 1376    west ends of the channels of the estimate
                                                     buffers and rotation pair 0
estimate writer       x 1058 to 1421, y 1160 to 1368 estimate channel and the strip above the
                                                     column
report FIFO           x 1203 to 1451, y 1376 to 1489 strip above the column, under the report
                                                     pins
register interface    x 376 to 828, y 1402 to 1501   north edge, under the AXI4-Lite pins
===================== ============================== ==========================================

10.7.4 Pins
~~~~~~~~~~~

The pins keep the edges, layers and order along each edge of release 2.0,
which the Koloa-THP Integration Notes, section 12.1, give for the
derivative. Their places follow the floorplan of the derivative, as the
table below gives by group.

================== ===== ====== ==== ===================== ======= ==============================
Group              Edge  Layer  Pins Span of centres (um)  Pitch   Centred on
================== ===== ====== ==== ===================== ======= ==============================
symbol             west  Metal3 51   y 139.44 to 223.44    1.68 um the input-buffer channel,
                                                                   y 181.46
IFFT               west  Metal3 131  y 536.34 to 809.34    2.10 um the middle between the
                                                                   rotation channels, y 509.02
                                                                   and 836.58
AXI4-Lite          north Metal4 101  x 323.04 to 608.16    2.88 um the north edge west of the
                                                                   column
report             north Metal4 36   x 1162.56 to 1266.24  2.88 um the column
clock, reset, scan south Metal4 20   x 739.20 to 793.92    2.88 um the free stretch between the
                                                                   input-buffer pair and the
                                                                   column
================== ===== ====== ==== ===================== ======= ==============================

flow/sq/pin_place.tcl placed the pins of the first floorplan against the
placed macros, and flow/pin_list.py wrote them once from that layout into
flow/sq/pin_places.csv, which is committed with the script. From then on
the pin stage places each signal pin from that list and reads every pin
back, as for release 2.0 (section 10.3), so that a later macro move cannot
move a pin. make lef-same holds the hand-off LEF of the derivative to a
reference of its own (tests/cases/checks/koloa_thp_sq_abstract.lef),
written once from that list, while the LEF of release 2.0 stays held to
that of release 1.2.

10.7.5 Power grid
~~~~~~~~~~~~~~~~~

The power grid is that of section 10.4, built by the same script
(flow/pdn.tcl, shared and unchanged) over the square core: Metal1 rails,
TopMetal1 straps at a pitch of 37.8 um, TopMetal2 straps at 75.6 um, a ring
on TopMetal1 and TopMetal2, and Metal5 straps at 20 um over each macro. No
macro is rotated by 90 degrees. The lower macro of a pair is only mirrored,
so the supply pins of every macro stay upright on Metal4, and the Metal5
straps cross them over the input-buffer pair as over the column. The block's
supply pins are on TopMetal2, and static IR drop must stay within 3% on
each rail.

10.7.6 SRAM clock branch
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM branch is built as in section 11.1. The ten SRAM clock pins are
taken off the core clock before the tree is built, and after the register
tree they get a branch of their own from the clock port, which leads the
registers by SRAM_CLOCK_LEAD, 1.0 ns at the slow corner. The root of the
branch, an sg13g2_buf_16, stands beside the clk pin at x 739.2 um on the
south edge, between the input-buffer pair and the foot of the column. The
clock arrival and the lead at each macro of the final layout (routed and
extracted, slow corner, make clock-figures) are given in the table below.

=================== ============= ==========
Clock pin           Arrival       Lead
=================== ============= ==========
u_est0              0.808 ns      1.001 ns
u_est1              0.808 ns      1.002 ns
u_rot0a             0.828 ns      0.981 ns
u_rot0b             0.828 ns      0.981 ns
u_rot1a             0.814 ns      0.996 ns
u_rot1b             0.814 ns      0.996 ns
u_fba               0.834 ns      0.976 ns
u_fbb               0.834 ns      0.976 ns
u_inbuf0            0.833 ns      0.976 ns
u_inbuf1            0.833 ns      0.977 ns
branch, mean        0.823 ns      0.986 ns
registers, mean     1.810 ns
=================== ============= ==========

The leads lie between 0.976 and 1.002 ns, within 0.026 ns of each other,
although the input buffers stand 300 um west of the column. The register
tree aims at a clock-path slew of 0.13 ns, 0.02 ns under the limit of
section 11.4 (CTS_SLEW_AIM in the settings of the product), because the
denser placement loads its leaves more than that of release 2.0, which
reached 0.144 ns aiming at the limit itself. The tree of the final layout
has 1,465 buffers, 771 of them of drive 2, and 85 clock gates, and its
worst clock-path slew is 0.143 ns at the slow corner, at a clock gate and
at the first buffer behind one, whose nets the aim does not cover. The
register clock pins read at most 0.124 ns.

10.7.7 Spare cells and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the 51 clusters and the 16 revision ties of section
10.5, from the same RTL (rtl/thp_spare_set.sv), at places of its own.
flow/sq/spare_grid.py writes them to flow/sq/spare_places.csv from the
frozen core and the macro list. The standard-cell area is the core less the
macros with their halos and back-to-back gaps. A diamond lattice covers it
with 42 grid clusters, so that every place of that area lies within 198 um
(Manhattan distance) of a cluster centre, and the other 5 grid clusters of
the RTL stand at the free places farthest from every cluster. The 4
clusters of the control units stand at the median places of the units'
cells in the first placement of the derivative, and the revision ties form
one row below the cluster of u_regs, with three rows between them. make
spare-grid runs the script again and fails where its output differs from
the committed files.

The clusters of the control units are listed in the table below with their
distance from the median of the same cells in the final layout (make
spare-cells).

=========== ==================== ===================== ===================== ===========
Cluster     Units                Cluster centre (um)   Median (um)           Distance
=========== ==================== ===================== ===================== ===========
spare_c47   u_regs, u_axi        626.88, 1464.75       640.08, 1468.53       17.0 um
spare_c48   u_est_wr             1284.00, 1332.45      1294.32, 1340.01      17.9 um
spare_c49   u_seq                814.08, 519.75        814.08, 519.75        0.0 um
spare_c50   u_rpt_fifo           1296.00, 1358.91      1321.20, 1362.69      29.0 um
=========== ==================== ===================== ===================== ===========

In the final layout the farthest standard cell lies 196.8 um from
its nearest cluster centre, no cell lies over 200 um, the revision ties read
0x02, and the router can reach 671 of the 671 open outputs (make
spare-cells).

10.7.8 Timing and power
~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs at the 140 MHz grade of section 7.4 and is judged at
that grade alone. Release 2.0 meets the setup bar of +0.5 ns at 140 MHz
through the margin of its 160 MHz grade. The derivative has no such grade
and must meet the bar by itself. Synthesis and every timing repair read the
140 MHz constraints (constraints/koloa_thp_sq_flow.sdc), and setup repair
after the tree and in the ECO aims at 0.55 ns, as in release 1.2. That is
the bar and the 0.05 ns by which extraction of the routed layout has moved
slack against the flow's estimate. The margin is a setting of the product
(flow/sq/margins.mk), so that flow/margins.mk of release 2.0 and its layout
stay as they are. The bars of the derivative are given in the table below
against those of release 2.0 at 140 MHz.

=================================== ===================== =====================
Figure                              koloa_thp_sq          koloa_thp at 140 MHz
=================================== ===================== =====================
layout built against                140 MHz               160 MHz
setup margin of the flow            0.55 ns               0.15 ns
setup slack, slow corner, func      at least +0.5 ns      at least +0.5 ns
hold slack, fast corner             at least 0 ns         at least 0 ns
workload power at typical           at most 41.0 mW       at most 41.0 mW
AXI against core register skew      0.143 ns              0.143 ns
clock-path slew                     0.15 ns               0.15 ns
starting and final utilization      62% and 73%           52% and 70%
sign-off configuration              koloa_thp_sq          koloa_thp
=================================== ===================== =====================

The configuration koloa_thp_sq holds the setup bar as the goal
setup_slack_func_slow_1p08V_125C_ns, at least 0.5, and the power bar as the
goal power_mw, at most 41.0. Release 2.0 draws 40.771 mW, 0.23 mW under the
bar, and a denser placement raises the loads of the tree's leaves, so the
power and the clock-path slew leave little room.

11. Clock Tree, Scan and Clock Gating
=====================================

11.1 Clock tree
---------------

At the slow corner the macros need 5.3 to 5.5 ns from clock to read data, and
1.04 ns of hold on data and 0.89 ns on address at clock slews up to 0.15 ns, the
limit of section 11.4. Hold into the macros therefore binds at the slow corner,
and the SRAM clock pins hang on an early branch that reaches them about 1.0 ns
before the registers.
The plan estimated that this leaves about 0.16 ns of data hold margin, 1.5 ns
on the read path and 4.9 ns on address and enable setup, where a tree without
the early branch would need about 40,000 um2 of hold buffers.

The layout flow takes the ten SRAM clock pins off the core clock before the
tree is built, so that the builder balances only the registers, and then
gives them a branch of their own from the clock port (flow/cts.tcl and
flow/post_cts.tcl). Delay buffers are put ahead of the register tree until the
SRAM branch is 1.0 ns ahead of it. A chain of sg13g2_buf_4 delay buffers at
the root of the axi_clk tree brings the AXI registers to the arrival of the
core registers they exchange data with. The tree is built on placement
parasitics, which put the core tree about 0.25 ns later than extraction does,
so the layout ECO trims the AXI chain on the extracted layout (11 buffers
after the ECO). The routed figures at the slow corner, derates included, are
given in the table below. The tree figures are those of the run records
Clock Tree and Route to GDS, and First Sign-Off and the ECO. The hold buffers
are given for that layout and for the final layouts of the run records Release
1.0 Sign-Off and Release 1.2 Sign-Off.

====================================== ========================= ========================= =========================
Figure                                 First ECO layout          Release 1.0               Release 1.2
====================================== ========================= ========================= =========================
register tree mean arrival             1.832 ns                  not read                  not read
SRAM branch mean arrival               0.845 ns                  not read                  not read
SRAM branch ahead of the registers     0.987 ns                  not read                  not read
hold buffers                           1,859 cells, 17,311 um2   1,799 cells, 17,001 um2   2,210 cells, 20,909 um2
hold buffer share of cell area         2.06%                     2.02%                     2.46%
====================================== ========================= ========================= =========================

The balance of the AXI tree against the core tree is measured on parasitics
from the open extractor with the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast corner, as sign-off extracts them, because the deep core
tree slows more than the AXI tree at the slow corner. The ECO sizes the AXI
delay chain and each level of the AXI tree for the least pair skew at either
corner. The project's skew check (make check-clock-skew) measures the skew
of every pair of core and AXI registers that exchange data. The table below
gives its range on the final layouts of the run records Release 1.0 Final
Sign-Off, Release 1.1 Sign-Off and Release 1.2 Sign-Off. Every pair lies
inside the limit of 0.143 ns, and every path between the two clocks has
positive slack. In release 1.2 the least of those slacks is 0.130 ns, for
hold at the fast corner.

============ ==================== ====================
Release      Slow corner          Fast corner
============ ==================== ====================
1.0          -0.053 to 0.054 ns   -0.006 to 0.047 ns
1.1          -0.023 to 0.031 ns   -0.043 to 0.044 ns
1.2          -0.071 to 0.054 ns   -0.029 to 0.041 ns
============ ==================== ====================

From release 2.0 the check takes its limit from the core period of the grade
(section 7.2), and make signoff runs it at both grades on the one layout, so
the pairs are held to 0.125 ns. The SRAM branch keeps its lead of 1.0 ns at
the slow corner in both grades, and section 7.4 gives the read path at
6.25 ns.

In release 1.1 the tree also carries the 85 clock gates of section 11.3.
Before the tree is built, the layout flow moves each gate to the middle of
the registers that it clocks and legalizes it (flow/cts.tcl), because a gate
left beside its enable logic would need a chain of buffers out to its
registers. The gate's output is weak, so the tree builder hangs one buffer
on it and builds a tree of its own below that buffer, with leaves of at most
eight registers. The tree is held to buffers, since the builder otherwise
mixes inverters in, and the SRAM branch is clustered by mirrored pair, one
leaf for the two clock pins of a pair.

The kit's fanout limit of 8 sets the size of the tree. Release 1.0 had
1,070 tree buffers for 6,546 registers and 10 macros, six registers a buffer.
At least 819 leaves are needed for its registers, and the tree had 849 (the
clock slew check lists each buffer with its two pins, 2,140 in all). In
release 1.1 each gate's registers need leaves of their own, and the registers
of one gate can lie 500 um apart (a CORDIC stage spans the engine), so the
tree has more buffers than in release 1.0. Most of them are below a gate and
stop while the gate is closed. The table below compares the trees, as make
clock-gates counts them in the final netlists of releases 1.0 and 1.1. The
arrivals are those of the tree stage on placement parasitics at the slow
corner. For release 1.2 only the gates and the tree buffers were counted in
the final netlist, and the tree's power is that of sign-off's power of each
instance (section 10.5).

============================== ===================== ===================== =====================
Figure                         Release 1.0           Release 1.1           Release 1.2
============================== ===================== ===================== =====================
clock gates                    7                     85                    85
leaves of the free core tree   643                   290                   not read
leaves below clock gates       150                   603                   not read
upper levels of the core tree  172                   233                   not read
AXI and report trees           62                    67                    not read
SRAM branch                    28                    12                    not read
root delay chains              15                    11                    not read
tree buffers                   1,070                 1,216                 1,439
register tree mean arrival     2.091 ns              1.958 ns              not read
clock tree power, workload     13.6 mW               8.9 mW                9.1 mW
============================== ===================== ===================== =====================

Each gate's figures are given by make clock-gates: its place, its
registers, the buffers below it, the distance to its registers and the
enable slack at the slow corner. In the run record Release 1.1 Sign-Off the
registers lie 24 to 282 um from their gate on average, the tree below a gate
adds 0.38 to 0.85 ns of insertion, and the least enable slack is 1.576 ns
(a matrix word gate). The clock-path slew limit of section 11.4 holds after
the gates, with 0.134 ns at the slow corner.

Hold buffers must stay under 8% of the cell area, and the share is measured on
every layout. It was 1.78% in the run record Release 1.1 Sign-Off. With the
stock tree, which balanced the SRAM pins with the registers and built a
shallow axi_clk tree 1.37 ns ahead of the core tree, the share was 2.74%
after the tree stage against 1.25% with the project tree.

11.2 Scan
---------

Every flop is a scan flop of the sg13g2_sdfrbpq family. The flops form eight
chains from scan_in[7:0] to scan_out[7:0], stitched by location after the first
global placement. Each chain stays within one clock, so no lockup latch is
needed and no scan path runs between clocks. The chains are divided among the
clocks in proportion to their flops, with at least one each. A chain is cut
only between the groups of flops described below, so the core_clk chains
differ in length by up to 15 flops. The core_clk chains hold the 51 spare
flip-flops of section 10.5 as well (11, 9, 7, 5, 5 and 14 in chains 0 to 5
of release 1.2). The table below gives the flops of each clock, and the
length range of chains 0 to 5, in the final layouts of releases 1.2, 2.0
and 2.1 (run record Release 1.2 Sign-Off, and the chain reports of the
released layouts).

========== ============ ===================== ===================== =====================
Chains     Clock        Release 1.2           Release 2.0           koloa_thp_sq, 2.1
========== ============ ===================== ===================== =====================
0 to 5     core_clk     6,183, each 1,028     6,185, each 1,030     6,185, each 1,023
                        to 1,031              to 1,031              to 1,038
6          rpt_clk      272                   272                   272
7          axi_clk      142                   142                   142
all                     6,597                 6,599                 6,599
========== ============ ===================== ===================== =====================

The longest chain, 1,031 flops in releases 1.2 and 2.0 (1,028 in release 1.1)
and 1,038 in koloa_thp_sq, is 25% to 26% longer than eight equal chains would
be, which lengthens the shift by as much.

Every chain ends on a flop whose reset pin is driven by the reset of its clock
domain, so scan_out is known once the resets of sections 8.4 and 8.5 have been
applied with test_mode and scan_en low. Flops without reset, such as data
pipelines and the request line of thp_reset_ctrl, can hold any value after
reset. The stitching keeps a flop whose output feeds only the D input of one
flop of its own clock, such as the first stage of a synchronizer, directly
ahead of that flop, so no chain ends on such a stage. Where the location
order ends a chain on a flop without reset, the group of flops that ends on a
reset flop and starts nearest to that end is moved to the end of the chain.
The move leaves the chain lengths unchanged.

In the RTL scan_out is tied low. The four-state reset check (make
check-reset-known) therefore judges the chain ends only on a stitched
netlist, the placed one by default and the final one in make signoff.

From release 2.3 chains 0 to 5 also hold the registers of the memory test
controller and the read select registers of the wrappers (section 6.8).

11.3 Clock gating
-----------------

Clock gates are sg13g2_slgcp_1 cells, placed only through the wrapper
thp_clock_gate, with the test enable (SCE) on scan_en, so that every gated
register shifts in shift mode. The gate's latch follows the enable while the
clock is low and holds it while the clock is high. An enable that is high in
a cycle therefore passes the rising edge that ends that cycle, and a gate
opens in the same cycle as the load that it serves, never earlier. Every
enable is formed from core_clk registers of its own unit, so the enable
path starts at a register clocked by the same tree as the gate.

A gated register loads correctly for one of two reasons, given for each
group in the tables below:

* Load condition. The enable is the condition under which the register is
  assigned, so the register loads in exactly the cycles in which it loaded
  before it was gated, and holds otherwise.
* Valid data. The register loaded in every cycle before it was gated. It now
  loads only when the valid bit that travels with it is set, and every reader
  of the register qualifies it with that valid bit, so a value from a cycle
  with the gate closed is never used.

A register with an asynchronous reset on a gated clock has its gate enabled
while the reset is asserted, so that a simulation that starts with the reset
already low still loads the reset value. The valid bits of the engine and its
control registers (state, counters, write enables and the CORDIC valid chain)
stay on the free clock.

The gated groups outside the factorization engine are listed in the table
below.

==================== =================================================== ==========
Unit                 Clock enabled                                        Registers
==================== =================================================== ==========
thp_mapper           while a word is decoded                              48
thp_cancel           while a vector is in the recurrence                  366
thp_rotate           while a vector is in the CMACs                       624
thp_est_wr           data registers, in the cycle of a stored beat of     80
                     the parity
thp_est_wr           control, in a cycle that pops or resets the          19
                     estimate FIFO, starts a set, frees a half, changes
                     the set-ready flag or clears a pulse, and during
                     reset (load condition)
thp_regs             CTRL and SCRATCH, in a cycle that writes one of      33
                     them, and during reset
thp_mbist            from release 2.3, in the cycle of a start request,   197
                     while BUSY is high, and during reset (load
                     condition, and valid data for the compare pipeline)
thp_sram             from release 2.3, rd_data of each wrapper, in the    480
                     cycle after a macro read (load condition), one gate
                     per wrapper
==================== =================================================== ==========

The enable of the memory test's gate takes the start request from the
register file, a core_clk register of another unit, so its path still starts
at a register of the core tree.

The estimate writer's control gate opens for any change of its registers.
One term, a change of the set-ready flag, is implied by the others in every
reachable state: the flag rises in the cycle after the last beat of a set,
whose write pulse opens the gate anyway, and it falls with the set start.
No test can therefore tell that term apart. It is kept so that the enable
names the change condition of every register of the group.

The factorization engine has 77 gates, over 2,994 of its 3,112 registers.
The table below lists them with the count of cycles in which each opens for
one estimate set of 37,066 cycles, as the engine unit bench measures them.
A subband takes 579 cycles (section 5.3).

====================== =============================== ======== ============ ==========================================
Gate                   Registers                       Count    Opens a set  Enable
====================== =============================== ======== ============ ==========================================
CORDIC stage 0         direction, angle, tag, x, y     79       9,728        an operation issues (valid data)
CORDIC stage 1 to 16   same, one gate each             1,261    9,728 each   valid of the stage before (valid data)
CORDIC gain            angle, tag, x and y halves      120      9,728        valid of stage 16 (valid data)
CORDIC output          angle, tag, x, y                72       9,728        gain valid (valid data)
Operation              direction, event, locations     15       9,728        the generator loads an operation
Scoreboard             busy, angle busy                48       16,064       an issue, a result, or reset
Angle 0 to 15          one stored angle each           272      64 each      a vectoring result of that event
Word 0 to 31           one matrix word each            640      23,552 all   identity, estimate load, result
Estimate address       both read addresses             16       1,024        a read (valid data)
Read pipeline          load, half, word of 4 stages    20       1,406        a read or a read in flight (valid data)
Estimate word          word, load flag, index          52       1,024        read data arrives (valid data)
Exponent mask          mask                            11       576          a scan word arrives, or the mask clears
Division               partials, quotients, divisors   196      4,224        the DIVIDE state
Rotation words         address and two data words      104      256          the ROTATE state (valid data)
Feedback word          address and data                56       256          a feedback write
Set counter            cycle count                     32       37,067       a set is worked on or taken, or reset
====================== =============================== ======== ============ ==========================================

The counts follow from the schedule of section 2.1. The forward pass issues
64 CORDIC operations a subband: 16 vectorings and 48 rotations of the
columns right of each pivot, one for each complex column and two for each of
a Givens pair. The reverse pass issues 88 rotations over the four columns of
the identity. The 152 operations of each of the 64 subbands give 9,728 a
set, so each stage gate of the pipeline is open in 26% of the set's cycles.
A matrix word opens once for the identity, once for its estimate load and
once for each CORDIC result written to it, 368 openings a subband over the
32 words. An angle opens once a subband, when its event's vectoring result
arrives. The division runs 11 cycles for each of six coefficients, the
rotation words four cycles and the feedback words four writes a subband.
The estimate address opens for the eight reads of each subband's load and
for the eight of the next subband's scan under the reverse pass, 1,024 reads
a set with the scan of subband 0. Between sets every engine gate is closed
except the scoreboard's, which opens only with an operation or a reset.

In the valid-data groups the readers are these. Stage n+1 reads stage n
under valid[n], the gain stage reads stage 16 under its valid, and the engine
writes a result into the matrix, the angles and the scoreboard only under the
output valid. A memory takes the read address with its read enable, which
is registered in the same cycle as the address. The read pipeline and the
estimate word are read only under the pipeline's valid bits. The coefficient
memories take the rotation words only with rot_wr_en, which is set in the
ROTATE cycles that load them. The set counter is read only when a set ends,
and a take clears it, so its value between sets is never used.

Sign-off's power check simulates the +test=workload run of the testbench on
the final netlist (637.7 us at 7.142 ns), with the activity of at least 95%
of the pins, clock pins included, from a run without cell delays, so glitch
power is left out. It reports the power at the typical corner on extracted
parasitics, with the SRAMs' power from their Liberty. From release 2.0 the
configuration of each grade runs it at its own core period against its own
bar (section 7.4). The table
below gives its figures for the final layouts of the run records Release 1.0
Final Sign-Off, Release 1.1 Sign-Off and Release 1.2 Sign-Off.

=========================== ============ ============ ============
Figure                      Release 1.0  Release 1.1  Release 1.2
=========================== ============ ============ ============
workload power              57.02 mW     40.18 mW     40.59 mW
internal                    43.04 mW     29.03 mW     29.10 mW
switching                   13.97 mW     11.14 mW     11.48 mW
leakage                     0.012 mW     0.012 mW     0.013 mW
clock network               13.63 mW     9.18 mW      9.31 mW
sequential cells            33.91 mW     21.77 mW     22.03 mW
combinational cells         8.33 mW      8.10 mW      8.12 mW
macros                      1.16 mW      1.14 mW      1.13 mW
=========================== ============ ============ ============

The report breaks the total down by instance, and make unit-power sums it by
unit, with each combinational cell shared among units as in section 13 and
the clock tree buffers listed apart. The table below gives the largest
shares.

=========================== ============ ============ ============
Part                        Release 1.0  Release 1.1  Release 1.2
=========================== ============ ============ ============
Factorization engine        17.93 mW     5.82 mW      5.78 mW
Clock tree buffers          13.57 mW     8.92 mW      9.04 mW
SRAM wrappers and macros    7.12 mW      6.96 mW      6.91 mW
Rotation array              7.02 mW      7.01 mW      7.05 mW
Cancellation                3.57 mW      3.56 mW      3.59 mW
Other units and buffers     7.81 mW      7.91 mW      8.22 mW
Total                       57.02 mW     40.18 mW     40.59 mW
=========================== ============ ============ ============

The engine's share holds the clock pins of its registers but not the tree
buffers that drive them, which the report gives to no unit. In release 1.2
the other units include the spare set, 0.32 mW, nearly all of it at the
clock pins of the spare flip-flops. In the workload the engine factorizes
two sets of 37,066 cycles each, 529.5 us of engine time in the 637.7 us run,
a duty cycle of 83%. Within a set the CORDIC stages are
clocked in 26% of the cycles and the matrix words in far fewer, so most of
the engine's clock power is gone even while it works, and the tree below its
gates stops with them.

The project's own power run (make power-idle) gives the power of the block
with every port idle after reset and no estimate set arriving, so the engine
is idle. The simulator runs the final netlist for 2,800 core cycles (20.0 us)
with all three clocks at their periods and writes the activity of every net,
and OpenROAD's report_power reads it with sign-off's typical parasitics and
the typical Liberty. It counts the internal and switching power of every pin
that toggles and the leakage of every cell. Glitches are left out, as the run
has no cell delays, and the antenna diodes, which the simulated netlist does
not hold, get no activity. The table below gives its figures on the final
layouts of the three run records named above.

============ ============ ================ ================
Release      Idle power   Sequential cells Clock network
============ ============ ================ ================
1.0          44.2 mW      31.8 mW          12.4 mW
1.1          20.6 mW      13.7 mW          6.9 mW
1.2          21.0 mW      14.0 mW          7.0 mW
============ ============ ================ ================

Of the 57.0 mW of release 1.0 in the workload, 44.2 mW therefore came from
the clocks alone.

11.4 Clock-path slew
--------------------

Each clock of every mode has a clock-path slew limit of 0.15 ns
(set_max_transition -clock_path in the functional, shift and capture
constraints). The limit applies at all three corners to each pin of the
clock tree: the clock ports, the tree buffers, the clock gates and the clock
pins of registers and macros.

The SRAMs set the limit. Their setup and hold at A_CLK are characterized
against the clock slew, and at the slow corner the hold on address and enables
grows by about 0.09 ns for each 0.1 ns of clock slew. The early SRAM branch of
section 11.1 was sized on the hold figures at clock slews up to 0.15 ns, so the
limit keeps the SRAM clock pins inside that window. The registers and the clock
gate depend less on the clock slew. Their constraint tables have no breakpoint
between 0.019 and 0.516 ns, so their figures are interpolated over the whole
range.

The table below gives figures at the slow corner (1.08 V, 125 C) for three
clock slews. They are read from the kit's SRAM Liberty and the approved
Liberty copies at a data slew of 0.1 ns, with 10 fF of load on SRAM outputs
and 23 fF on cell outputs.

===================================== ========== ========== ==========
Arc at the slow corner                0.10 ns    0.15 ns    0.20 ns
===================================== ========== ========== ==========
SRAM A_ADDR hold, rising              0.848 ns   0.893 ns   0.937 ns
SRAM A_MEN hold, falling              0.376 ns   0.422 ns   0.468 ns
SRAM A_DIN hold, rising               1.025 ns   1.039 ns   1.052 ns
SRAM A_CLK to A_DOUT, rising          5.323 ns   5.337 ns   5.350 ns
sg13g2_sdfrbpq_1 CLK to Q             0.437 ns   0.459 ns   0.478 ns
sg13g2_sdfrbpq_1 D hold, falling      -0.235 ns  -0.220 ns  -0.205 ns
sg13g2_sdfrbpq_1 D setup, falling     0.342 ns   0.325 ns   0.308 ns
sg13g2_slgcp_1 CLK to GCLK, rising    0.259 ns   0.278 ns   0.295 ns
sg13g2_slgcp_1 GATE setup, falling    0.196 ns   0.180 ns   0.164 ns
===================================== ========== ========== ==========

A tighter limit would gain little. From 0.15 to 0.10 ns the address hold falls
by 0.045 ns and the register clock-to-output delay by 0.022 ns, while the
leaves of the tree would have to drive fewer pins. The clock gate
sg13g2_slgcp_1 comes in one size and reaches 0.143 ns on its output with 20 fF
of load at the slow corner, so a gate can drive only a small cluster or one
buffer. Clock slews at the typical corner are about 0.65 to 0.75 times those at
the slow corner, so the limit is tighter than the 0.15 ns at typical that the
clock check of sign-off sets on clock pins.

The tree builder takes the limit from the constraints as its aim, but it
builds the tree on placement parasitics. The layout ECO therefore upsizes the
driver of each tree net that ends within 5 ps of the limit on extracted
slow-corner parasitics. In the run record Release 1.0 Final Sign-Off it
upsized two leaf drivers, whose five leaf buffers had read 0.151 ns, and the
worst pin then read 0.144 ns at the slow corner, 0.100 ns at the typical
corner and 0.074 ns at the fast corner. In the run record Release 1.1
Sign-Off, with the gates, it upsized one driver, and the worst pin read 0.134,
0.102 and 0.085 ns. In the run record Release 1.2 Sign-Off the worst pin read
0.141, 0.109 and 0.090 ns. The project's slew check (make check-clock-slew)
reads the slew at each pin of the clock nets of the routed layout, in every
mode, extracted with 1.12, 1.00 and 0.88 times the nominal capacitance at the
slow, typical and fast corners. It fails where a pin is over the limit, where
a clock has no limit, where a pin of a clock net is reached by no clock, or
where no pin is found.

11.5 Scan test
--------------

From release 2.2 the scan test of both layouts is signed off and handed
over. It consists of a test protocol in STIL (IEEE 1450) with the chains of
the layout, single stuck-at patterns of the final netlist from the project's
own generator, a gate-level check of those patterns, and Liberty models of
every mode (Koloa-THP Integration Notes, sections 7.2 and 9). The tester runs
at 25 MHz, a cycle of 40 ns, in the modes shift and capture of section 9.

11.5.1 Test protocol
~~~~~~~~~~~~~~~~~~~~

Each pattern loads the chains and applies one procedure, and the unload of
one pattern is shifted out while the next pattern loads. A load takes L shift
cycles, where L is the longest chain, 1,031 flops in release 2.0 and 1,038 in
koloa_thp_sq (section 11.2). A shorter chain is padded with filler bits ahead
of its data at its scan input, and its unload is not compared after its last
cell. The test starts with one setup cycle with test_mode high, scan_en low,
the resets high and no clock pulse. The steps of a pattern are listed in the
table below, and test_mode stays high in all of them.

================ ====== ======= ==================== ============ ===========================
Step             Cycles scan_en Clock pulses         Resets       Ports
================ ====== ======= ==================== ============ ===========================
load and unload  L      1       clk, s_axi_aclk and  high         scan_in driven, scan_out
                                rpt_clk together                  strobed
capture_core     1      0       clk and s_axi_aclk   high         functional inputs driven,
                                together                          outputs strobed
capture_report   1      0       rpt_clk alone        high         as capture_core
reset            3      0       none                 low in the   as capture_core in the
                                                     second cycle first cycle
================ ====== ======= ==================== ============ ===========================

The first two patterns are flushes, which test the chains themselves. A
flush is a load with no procedure after it, and the next load unloads it.
Pattern 0 loads 0011 repeated from cell 0, the cell next to the scan input,
in every chain. Pattern 1 loads pseudo-random data drawn from the
generator's seed and the chain number, and it is shifted in over the known
state that pattern 0 leaves. The capture and reset patterns start at
pattern 2.

The reset procedure strobes the outputs in its first cycle as a capture
does, drives the three reset ports low for the second cycle and high again
in the third. With test_mode high each reset port clears the flops of its
domain directly, and the unload reads the result. The procedure serves the
faults of the reset pins and trees (section 11.5.2).

Every cycle has the timing given in the table below.

=================== ==================
Event               Time in the cycle
=================== ==================
inputs change       0 ns
outputs strobed     25 ns
clock pulse         30 ns to 35 ns
=================== ==================

The times follow from the port budgets of the test modes, 12.0 ns in and
out, counted from the mean clock arrival at the registers, a (section 9). An
input may change from 0 to 12.0 ns after a clock edge, and an output is
valid from 12.0 ns before the next edge. The edge of the previous cycle
falls at -10 ns, so an input that changes at 0 ns does so 10 - a ns after
it and 2 + a ns before the end of its window. An output launched by that
edge is valid at 18 + a ns and holds until the next edge at 30 + a ns, so
the strobe at 25 ns lies 7 - a ns after the first and 5 + a ns before the
second. With a from 0.207 to 1.696 ns, the strobe keeps at least 5.2 ns on
either side, and the inputs at least 2.2 ns.

In each shift cycle scan_out is therefore strobed before that cycle's shift
edge, so the first strobe of an unload reads the last cell of each chain as
the procedure left it. In a capture cycle the functional outputs are strobed
before the pulse and show the loaded state.

scan_en falls at 0 ns of a procedure's first cycle and rises at 0 ns of the
next load, 30 ns before the next edge, while the clock is low and the
latches of the clock gates are open. The enables of the gates come from
core_clk registers (section 11.3), so in core capture each gate passes or
stops the pulse as the loaded state gives. The SRAM macros are clocked in
core capture, but their arrays hold no known contents in test, so their
read data is unknown. Within one capture it reaches only the read registers
of the wrappers, whose unload bits are not compared.

A flush takes L cycles, a capture pattern L + 1 and a reset pattern L + 3.
The setup cycle and a last unload of L cycles after the last pattern
complete the test. A capture pattern therefore takes 1,032 cycles
(41.28 us) on release 2.0 and 1,039 cycles (41.56 us) on koloa_thp_sq.

11.5.2 Fault model
~~~~~~~~~~~~~~~~~~

The patterns target single stuck-at faults, stuck-at-0 and stuck-at-1 at
every pin of every cell of the final netlist: logic cells, flip-flops, clock
gates, tie cells and SRAM macros. The antenna diodes have no logic function
and carry no fault. The faults are counted before and after equivalence
collapsing, which keeps one fault of each set that no pattern can tell
apart, such as the input and output faults of a buffer. The coverage target
is counted on the collapsed list.

Each fault falls into one of the classes in the table below. The last
column gives how the class enters the test coverage.

======================== ============================================================== ==============
Class                    Fault                                                          Test coverage
======================== ============================================================== ==============
detected                 a pattern applied under the protocol gives the known opposite  detected
                         of the expected value at a compared bit of the outputs or the
                         unload, in a capture, in the reset procedure or in the flushes
untestable by structure  one of the five kinds below, each shown by a structural        left out
                         trace from the fault
redundant                no pattern of any procedure, the shift included, detects it    left out
aborted                  the search stopped at its limit with neither a pattern nor a   not detected
                         proof
not detected             every other fault                                              not detected
======================== ============================================================== ==============

A fault is untestable by structure in the five kinds listed in the table
below, and in no other case.

=============================== ===============================================================
Kind                            Structure
=============================== ===============================================================
behind a tie                    a tie cell holds the site at its stuck value, or tie constants
                                block every path from the site to an observation point
no path to an observation point no path leads from the site to a flop, an output port or a
                                scan output, as at the open outputs of the spare cells, which
                                make up most of this kind
at a macro input                every path from the site ends at an SRAM input, which nothing
                                observes within one capture
behind a macro output           the site is driven only from SRAM read data, which nothing
                                controls and which is unknown at capture
held by test_mode or scan_en    the constant test_mode of 1 or scan_en of 0 in capture holds
                                or blocks the site, and the shift either reaches no
                                observation point from it or holds it at its stuck value
=============================== ===============================================================

The last kind therefore keeps only faults that neither capture nor shift
can detect. It holds 18 collapsed faults on each layout, all of them behind
test_mode.

The shift is part of every pattern. A fault that changes the shift is
credited to the flushes only where a sequential three-valued simulation of
them, as the tester applies them from every flop unknown and unloads them
with the loads that follow, shows the known opposite of the known good
value at a compared strobe. Where a fault leaves one or two flops unknown,
it is simulated again with each of their power-up values and credited only
if it fails under every one. The pattern and cell named for the fault are
those of the first strobe at which the faulty machine is wrong or X,
because that is where the gate-level check, which counts an X as a
mismatch, sees it. A fault that changes the shift but that no flush shows
counts as not detected, never as untestable or redundant.

A fault that only a pin state chosen by the protocol blocks is neither
untestable nor redundant, because pulsing that pin would test it. The resets
are held inactive in every capture, so a fault on a reset pin or a reset
tree that shows only when a reset is pulsed counts as not detected unless a
pattern of the reset procedure detects it.

The generator classes a fault redundant only where a SAT search on its cone
finds no test in either capture procedure with the SRAM outputs left free,
the fault cannot change the shift, and its effect reaches no reset or clock
pin of a flop.

11.5.3 Coverage
~~~~~~~~~~~~~~~

Test coverage is the detected faults over all faults but the untestable and
redundant ones. Fault coverage is the detected faults over all faults. The
target is a test coverage of at least 97% on each layout, counted on the
collapsed faults. The figures of each layout are given in the table below,
with those of the uncollapsed faults in parentheses. The count of each class
is given in the run record Release 2.2 Scan Test, and make atpg writes it
to the summary of every run.

================================ ============================== ==============================
Figure                           koloa_thp, release 2.0         koloa_thp_sq, release 2.1
================================ ============================== ==============================
faults before collapsing         351,800                        341,046
faults after collapsing          245,287                        242,265
test coverage, at least 97%      97.03% (97.02%)                97.12% (97.48%)
fault coverage                   91.03% (89.63%)                91.08% (90.17%)
flush patterns                   2                              2
capture_core patterns            2,025                          1,905
capture_report patterns          119                            114
reset patterns                   1                              1
all patterns                     2,147                          2,022
tester cycles                    2,216,736                      2,101,897
test time at 25 MHz              88.7 ms                        84.1 ms
================================ ============================== ==============================

On release 2.0, 559 of the faults not detected are SCE faults of flops whose
D and SCD pins are on one net. No test can detect them, but the generator
does not prove them redundant, so they are counted as not detected.

11.5.4 Pattern check
~~~~~~~~~~~~~~~~~~~~

The generator runs with a fixed seed, so the same netlist gives the same
patterns, and each pattern file records the MD5 of the netlist that it was
made from. make stil writes the protocol and the patterns in STIL and reads
both back with the project's parser. It fails where a chain of the protocol
differs from the stitching traced in the final netlist or from the flow's
chain report, or where a pattern read back differs from the generator's
file. make stil-fails must see it reject two cells swapped, a wrong
scan-out port, a swapped chain report and one flipped load bit.

make patterns applies every pattern to the final netlist in a gate-level
simulation with the kit's cell and SRAM models, through the scan ports in
the cycle of section 11.5.1. The two flushes and the first two patterns of
each procedure shift serially through the chains. The others are applied
directly. Their load is forced onto the data node of each flop and taken by
one clock edge with scan_en high, their procedure runs through the ports,
and their unload is read at the flops. An X or Z at a bit that the pattern
expects to be 0 or 1 is a mismatch (case inequality).

The check must fail on the bad inputs in the table below (make
patterns-fails).

====================== ================================================ ===========================
Case                   Bad input                                        Must fail at
====================== ================================================ ===========================
detected faults        five copies of the netlist, each with a stuck-at the pattern and cell, or
                       fault that the generator classes as detected,    output, that the generator
                       drawn with a fixed seed                          named
undriven output        a copy with the output of a cell that feeds a    that flop, which shows X
                       compared flop left undriven
flipped bit            the pattern file with one expected bit flipped   that bit
====================== ================================================ ===========================

make patterns-untestable runs every pattern on six copies of the netlist,
each with a sampled untestable or redundant fault, one of each class first,
and fails where any pattern detects one. It must reject a detected fault
relabelled untestable (make patterns-untestable-fails).

The results of the gate-level check on the final netlists are given in the
table below. On koloa_thp_sq it has simulated the 2,021 patterns of the
generator with one flush. Its 2,022 final patterns passed make stil, and
make release-2-2 simulates them.

========================= ============ ========= ============= ==========
Layout                    Patterns     Serially  Bits compared Mismatches
========================= ============ ========= ============= ==========
koloa_thp, release 2.0    2,147        7         14,049,413    0
koloa_thp_sq, release 2.1 2,021        6         13,225,882    0
========================= ============ ========= ============= ==========

11.5.5 Not in release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 tests stuck-at faults with one capture at 25 MHz and leaves out
the items below:

* at-speed (transition) capture, which needs clock control in the chip,
* a test of the SRAM arrays, whose BIST inputs are tied low,
* test points, or any other RTL change, to raise the coverage. If the test
  coverage misses 97%, the run record of the patterns gives the faults that
  would need one and how many they are.

Release 2.3 adds the test of the SRAM arrays through the functional port
(section 6.1). On the final netlists the patterns reach a test coverage of
97.626% on koloa_thp and 97.694% on koloa_thp_sq in the count of release
2.2, collapsed, and 95.423% and 95.442% with the faults that a macro or a
test-mode constant blocks kept in the denominator. Of a random sample of
40 memory-blocked faults, the gate-level memory test detects 21 on each
product, and the sample changes neither coverage figure (make atpg and
make mbist-sample in the release run of commit f1621bf, run record
Release 2.3 Clock-Path Slew; the method is given in run record Release 2.3
Scan and Memory Tests).

12. Approved Cell List
======================

The product is qualified only on the foundry's yield-approved cell list. A
script run at build time writes copies of all Liberty files and a dont-use
list in which these cells are removed:

* sg13g2_nand4_1, sg13g2_nor4_1, sg13g2_nor4_2,
* sg13g2_and4_1, sg13g2_and4_2, sg13g2_or4_1, sg13g2_or4_2,
* sg13g2_a221oi_1,
* sg13g2_inv_1, sg13g2_buf_1,
* sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1,
* sg13g2_sdfbbp_1, sg13g2_sdfrbp_1, sg13g2_sdfrbp_2.

Synthesis, placement, tree building, repair and filling all read the same
list. Tap, tie, fill and antenna cells are exempt. Decap cells are not used as
fill. No instance outside the list may remain in the final netlist, which a
check of the final netlist enforces.

Sign-off times the layout on the approved Liberty copies, listed as the
corners of the sign-off configuration (signoff/koloa_thp.toml, restored in
commit 67df79e, and from release 2.0 signoff/koloa_thp_block.toml, which the
configurations of both grades include). The whole sign-off runs of the run records First Sign-Off
and the ECO, Whole Sign-Off Pass and AXI Balance, and Sign-Off From a Clean
Checkout timed it on the flow platform's copies of the kit's Liberty. The run
record Sign-Off on the Approved Liberty times the same layout on the
approved copies, which read 0.533 ns of setup slack against 0.719 ns, and
passes every check. The final layout of the run record Release 1.0 Final Sign-Off
is timed on the approved copies too.

13. Sizing
==========

The parameter ROT_MACS sets the number of rotation CMACs (1 or 2) and is kept
at 2. At 1 the slot is 16 cycles, the single CMAC forms the sixteen products of
a vector one per cycle, the rate falls to one vector per 16 cycles and the
latency grows to 22 cycles, over the 16-cycle bound. A second review of the
plan showed that choosing the setting by cell count can give up both the
throughput and the latency targets. The cell count at ROT_MACS = 2 is
therefore recorded against the estimate of 31,000 cells and does not select
the structure. The RTL frozen for release 1.0 gives 38,682 logic cells and 41,224 cells in
all (run record Sign-Off From a Clean Checkout). The setting is the same in
both speed grades. At 160 MHz the eight-cycle slot gives the 20 million
vectors a second of section 7.4, which a 16-cycle slot would halve.

The first synthesis counted the logic cells, buffers and ties aside, at both
settings, as the table below shows (run record First Synthesis of the RTL).

========== ============ ========== ================ ==================
ROT_MACS   Logic cells  Registers  Against 31,000   Against 62,000
========== ============ ========== ================ ==================
1          35,499       6,466      1.15 x           0.57 x
2          38,848       6,546      1.25 x           0.63 x
========== ============ ========== ================ ==================

The count at 2 is 25% over the estimate and well under the ceiling of 62,000.
The setting at 1 would save 3,349 cells, 9% of the block, at the cost of both
targets.

The table below gives the logic cells and registers of each unit in the
synthesized netlist of the frozen RTL against the unit estimates of the first
plan (make unit-cells, scripts/unit_cells.py). Registers keep their source
names and are counted exactly. Combinational cells carry no unit in their
names, so each is given to the units whose registers, macros or outputs it
drives before the next register. A cell that drives several units is shared
among them in equal parts, and the column Shared gives those parts. The unit
estimates add up to 30,300 cells.

===================== ======== =========== ========== ======== ============
Unit                  Estimate Logic cells Registers  Shared   Against plan
===================== ======== =========== ========== ======== ============
Symbol input          600      219         64         3        0.36 x
Mapper                400      144         48         0        0.36 x
Cancellation          4,000    5,159       374        347      1.29 x
Rotation array        9,000    8,609       642        370      0.96 x
Output queue          1,200    1,536       395        20       1.28 x
Sequencer             800      218         82         3        0.27 x
SRAM wrappers         2,500    2,200       1,070      40       0.88 x
Report input          1,200    1,328       397        14       1.11 x
Factorization engine  9,000    18,000      3,112      0        2.00 x
Register interface    1,500    1,114       291        6        0.74 x
Wrapped cells         100      63          34         15       0.63 x
Reset controller      none     93          37         1
Total                 30,300   38,682      6,546
===================== ======== =========== ========== ======== ============

The factorization engine is the only unit far over its estimate. It is 9,000
cells over, more than the 8,382 cells by which the whole block exceeds the
sum of the estimates, because several smaller units come in under theirs.
The same report, broken down inside the engine, shows where its cells go:

* The CORDIC of 16 iterations is unrolled into a pipeline of one stage for
  each iteration, with 23-bit x and y paths, the angle path and a 15-bit tag
  in every stage. It holds 8,455 logic cells and 1,551 registers, of which
  the x and y adders and their registers take 5,955 cells.
* The working matrix of 32 words of 20 bits, with the multiplexers that feed
  any two words to the CORDIC and the write-back logic, takes 3,692 cells and
  640 registers.
* The stored rotation angles take 902 cells and 272 registers.
* The complex division and partial products that form the feedback
  coefficients (partial, quotient, divisor and saturation registers) take
  about 2,300 cells.
* The coefficient formatting for the three coefficient memories takes about
  900 cells.

The CORDIC pipeline alone is close to the whole estimate for the engine. As
section 5.3 says, the engine starts its operations in order and waits out the
CORDIC latency between dependent ones, so the pipeline is idle for most of
each subband. The engine keeps this structure in every release, and the
block stays under the ceiling of 62,000 cells.

Release 2.3 adds two units to the table: the memory test controller
(thp_mbist, estimated at 1,000 cells) and the test request path of the ten
SRAM wrappers (600 cells in all), and the register file gains three
registers (section 6.1). The table below gives each unit in the
synthesized netlist of the release 2.3 RTL, counted as above (make
unit-cells, koloa_thp synthesized at 6.25 ns).

===================== ======== =========== ========== ======== ============
Unit                  Estimate Logic cells Registers  Shared   Against plan
===================== ======== =========== ========== ======== ============
Symbol input          600      229         64         8        0.38 x
Mapper                400      144         48         0        0.36 x
Cancellation          4,000    5,299       374        346      1.32 x
Rotation array        9,000    8,599       642        364      0.96 x
Output queue          1,200    1,646       395        16       1.37 x
Sequencer             800      225         82         7        0.28 x
SRAM wrappers         2,500    1,584       1,080      333      0.63 x
Report input          1,200    1,316       397        20       1.10 x
Factorization engine  9,000    16,896      3,112      272      1.88 x
Register interface    1,500    1,192       294        8        0.79 x
Memory test           1,000    1,426       197        7        1.43 x
Wrapped cells         100      477         34         292      4.77 x
Reset controller      none     93          37         1
Spare clusters        none     51          51         0
Driving no register   none     612         0          0
Total                 31,300   39,790      6,807
===================== ======== =========== ========== ======== ============

The block holds 39,790 logic cells, 672 more than the 39,118 of release
2.0, and 6,807 registers, 208 more than its 6,599 (record runs of the final
layouts). The memory test is 43% over its estimate, and the wrappers hold
their test path well inside their own estimate.

14. Status
==========

RTL freeze was declared at commit d2e3090 for release 1.0. From then on an
RTL change needs a reason from a report, a review or a failing test. The
freeze was lifted for three changes. The first, in release 1.1, is the clock
gating of section 11.3, which review finding C6 asked for, and the RTL of
release 1.1 is that of commit a848358. The gated RTL of release 1.1 counts
37,097 logic cells and 39,389 cells in all, with the registers unchanged at
6,546. Its engine holds 15,940 logic cells, 2,060 fewer than before, because
the gates take the place of the multiplexers that held each gated register.
The tables of section 13 count the release 1.0 RTL.

The second, in release 1.2, adds the spare clusters and the revision tie
cells of section 10.5, which change neither the function nor the cycle
schedule, and the RTL of release 1.2 is that of commit bb0258d. It counts
37,807 logic cells and 40,155 cells in all, with 6,597 registers, the 51
spare flip-flops included, and its synthesized cells take 662,367 um2. The
final layout of release 1.2 passes sign-off (run record Release 1.2
Sign-Off).

Release 1.3 is the metal-only change rev2 of section 10.6. It leaves the RTL
of release 1.2 as it is and carries its own RTL change as a patch, which adds
the two drop flags in spare flip-flops and sets the revision to 0x02. Both
the base and rev2 ended SIGNOFF PASS in one run of make signoff from a clean
checkout of commit 0b91d75, and the base's final layout is byte for byte
that of release 1.2 (run record Release 1.3 Sign-Off).

The third, in release 2.0, folds the function of rev2 into the RTL as two
more flag bits in thp_regs and sets the revision ties to 0x02 (sections
10.5 and 10.6). No RTL change was made for timing, because the
layout closes the groups that fail at 6.25 ns without an added cycle
(section 7.4). The RTL of release 2.0 is that of commit ec0d62b.
Synthesized against the constraints of the 160 MHz grade, it counts
39,118 logic cells against release 1.2's 37,807. The same RTL synthesized
against 7.142 ns counts 37,838: the two flag bits and their clear and read
logic add 31 cells, and the 1,280 others come from synthesis against
6.25 ns; which structures they are was not broken down. The RTL freeze of
release 2.0 is declared at commit ec0d62b.
Both grades use that netlist and one final layout, which the
configurations koloa_thp and koloa_thp_160 judge (run record Release 2.0
Sign-Off).

Release 2.1 adds the derivative koloa_thp_sq of section 10.7. It leaves the
RTL of release 2.0 (commit ec0d62b) as it is, so the RTL freeze of release
2.0 stands for both products. Synthesized against the 140 MHz constraints,
the derivative counts 37,838 logic cells, against 39,118 in release 2.0 and
37,838 for the same RTL synthesized at 7.142 ns. make PRODUCT=koloa_thp_sq
signoff builds and signs off the derivative with every own check. make
release-2-1 runs that build with sign-off's release bars and rebuilds
release 2.0 beside it, whose final DEF must match that of release 2.0 byte
for byte (MD5 6da5d5f4...) and whose LEF must equal that of release 1.2
(make release-2-0-same). The release run ended SIGNOFF PASS for
koloa_thp_sq, with +0.857 ns of setup slack at the slow corner in func mode
and 69.61% final utilization (run record Release 2.1 Sign-Off). Its workload
power is 40.665 mW against 40.771 mW in release 2.0, because synthesis and
repair against 140 MHz left 2.8% less cell area and 0.42 mW less internal
power, and its tree of more but smaller buffers draws 0.17 mW less, while
2.7% more wire capacitance at the typical corner adds 0.31 mW of switching
power. Its clock tree has 1,465 buffers and 85 gates against 1,183 buffers
and 85 gates in release 2.0.

Release 2.2 adds the scan test of section 11.5 to both products. It leaves
the RTL of release 2.0 (commit ec0d62b) and both layouts as they are, and
sign-off judges the final DEFs of releases 2.0 and 2.1 (MD5 6da5d5f4... and
cfed14f6...) in the modes func, shift and capture in all three
configurations. Capture timing passes on both released layouts (section 9),
so no layout changed. The coverage of the patterns is given in section
11.5.3. The release run of commit 10cc305 (make release-2-2) rebuilt both
final DEFs byte for byte and ended SIGNOFF PASS for koloa_thp, koloa_thp_160
and koloa_thp_sq in the three modes, with every own check passing.

Release 2.3 adds the memory test of section 6.1, a change of function, so
the RTL freeze of release 2.0 is lifted for it. The RTL gains the unit
thp_mbist and the test request path of the wrappers, the symbol input and
the estimate writer gain their holds, the register file gains MBIST_CTRL,
MBIST_STATUS and MBIST_DIAG, and the revision ties read 0x03. The tests of
the memory test and the first layouts of its RTL led to four more RTL
changes before the freeze: a read drives the complement of its expected
word, the wrapper registers its read select, the read gates are kit cells,
and the read capture register has a clock gate of its own (section 6.3, run
record Release 2.3 Memory Test). A new RTL freeze is declared once the
memory test passes its tests and before the final layouts. The release 2.3
RTL is frozen at commit b51e225, the last commit that changes it, and the
final layouts of commit f1621bf are built from it, after layout scripts
changed for the clock-path slew (run record Release 2.3 Clock-Path Slew).
Their record runs ended SIGNOFF PASS for koloa_thp, koloa_thp_160 and
koloa_thp_sq. The release run of commit f1621bf (make release-2-3)
rebuilt both final DEFs byte for byte, and its result is given in that run
record. The first release run, of commit f69868f, is given in the run
record Release 2.3 Sign-Off.

The outline of section 10.1 stays fixed at the freeze of release 1.0. The
locked sign-off limits carry its die area of 2,791,215 um2 as the goal
die_area_um2, at most 2,791,300 um2.
The outline of section 10.7 is frozen in the same way for the derivative.
Its locked limits carry its die area of 2,352,112 um2 as the goal
die_area_um2, at most 2,352,200 um2.
