==================================
Koloa-THP Interface Specification
==================================

1. Overview
===========

The block ``koloa_thp`` has four functional interfaces and a test interface.
The framer writes symbols on a 48-bit valid/ready stream, the precoded vectors
leave on a 128-bit valid/ready stream to the IFFT, the return link delivers
channel estimates on a 32-bit valid/ready stream in its own clock, and the
registers are read and written over AXI4-Lite. From release 2.3 the registers
also start a memory test of the ten SRAMs and report its result. Each stream
transfers a word in a cycle where valid and ready are both high at the rising
edge of its clock.

Every input is sampled by registers of its own clock, and every output comes
straight from a register of its own clock. The ready inputs (ifft_ready,
s_axi_bready and s_axi_rready) drive register enables directly, as the
valid/ready handshake requires. No path runs from an input port to an output
port, and no core_clk register drives an AXI output. The data outputs
(ifft_data, ifft_last and s_axi_rdata) are undefined while their valid is low.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the table below. A clock entry names the SDC clock on
which the port is timed. The reset inputs are asynchronous and are
synchronized inside the block.

=============== ==== ===== ========== ==============================================
Name            Dir  Width Clock      Description
=============== ==== ===== ========== ==============================================
clk             in   1     core_clk   core clock, 140 or 160 MHz by speed grade
rst_n           in   1     async      core reset, active low
sym_data        in   48    core_clk   four 12-bit indices, stream k in
                                      [12k+11:12k]
sym_last        in   1     core_clk   high on the word of subcarrier 255
sym_valid       in   1     core_clk   sym_data and sym_last are valid
sym_ready       out  1     core_clk   the block accepts a word
ifft_data       out  128   core_clk   four complex samples, x(k) I in
                                      [32k+15:32k], Q in [32k+31:32k+16]
ifft_last       out  1     core_clk   high on the beat of subcarrier 255
ifft_valid      out  1     core_clk   ifft_data and ifft_last are valid
ifft_ready      in   1     core_clk   the IFFT accepts a beat
rpt_clk         in   1     rpt_clk    report clock, 125 MHz, asynchronous
rpt_rst_n       in   1     async      report reset, active low
rpt_data        in   32    rpt_clk    estimate entry, I in [15:0], Q in [31:16]
rpt_valid       in   1     rpt_clk    rpt_data and rpt_last are valid
rpt_last        in   1     rpt_clk    high on beat 1023 of a set
rpt_ready       out  1     rpt_clk    the block accepts a beat
s_axi_aclk      in   1     axi_clk    AXI clock, half of clk (70 or 80 MHz), from
                                      the clk source
s_axi_aresetn   in   1     async      AXI reset, active low
s_axi_awaddr    in   8     axi_clk    write byte address, bits [1:0] ignored
s_axi_awvalid   in   1     axi_clk    write address valid
s_axi_awready   out  1     axi_clk    write address accepted
s_axi_wdata     in   32    axi_clk    write data
s_axi_wstrb     in   4     axi_clk    write byte lane strobes
s_axi_wvalid    in   1     axi_clk    write data valid
s_axi_wready    out  1     axi_clk    write data accepted
s_axi_bresp     out  2     axi_clk    write response, always OKAY (00)
s_axi_bvalid    out  1     axi_clk    write response valid
s_axi_bready    in   1     axi_clk    write response accepted
s_axi_araddr    in   8     axi_clk    read byte address, bits [1:0] ignored
s_axi_arvalid   in   1     axi_clk    read address valid
s_axi_arready   out  1     axi_clk    read address accepted
s_axi_rdata     out  32    axi_clk    read data
s_axi_rresp     out  2     axi_clk    read response, always OKAY (00)
s_axi_rvalid    out  1     axi_clk    read data valid
s_axi_rready    in   1     axi_clk    read data accepted
scan_en         in   1     static     scan shift enable and clock gate test enable
test_mode       in   1     static     bypasses the reset synchronizers and
                                      rejects a memory test start
scan_in         in   8     per chain  scan chain inputs
scan_out        out  8     per chain  scan chain outputs
=============== ==== ===== ========== ==============================================

The AXI4-Lite protection inputs (AxPROT) are not provided. scan_en and
test_mode are held low in operation. In scan shift both are high, and in scan
capture scan_en is low and test_mode high. In the RTL scan_in is unconnected
and scan_out is tied low. The chains are stitched in the layout flow and drive
scan_out there. Chains 0 to 5 shift on clk, chain 6 on rpt_clk and chain 7 on
s_axi_aclk, which all run from the one tester clock in shift.

2.2 Port timing
---------------

The budgets in the table below count from the mean clock arrival at the port
registers. All inputs are driven by an sg13g2_buf_4 and all outputs drive
20 fF. The ready signal that runs against a stream is held to the budget of
its stream. The budgets are the same in both speed grades (Koloa-THP
Specification, section 7.4). In scan shift and scan capture every port has a
budget of 12.0 ns against the clock of its chain end or of its function.

=============== ========== ================= =================
Ports           Clock      Input delay (ns)  Output delay (ns)
=============== ========== ================= =================
sym_*           core_clk   2.9               2.9
ifft_*          core_clk   3.2               3.2
rpt_*           rpt_clk    4.0               4.0
s_axi_*         axi_clk    7.9               7.9
scan_*          per chain  12.0 in test      12.0 in test
=============== ========== ================= =================

3. Stream Formats
=================

3.1 Symbol stream
-----------------

An OFDM symbol is 256 words, subcarrier 0 first, with sym_last high on the word
of subcarrier 255 and low on every other word. Each word holds the index of
stream k (k = 0 to 3) in bits [12k+11:12k]. Within an index, bits [11:6] select
the I level and bits [5:0] the Q level, each in natural binary. Level u maps to
the odd integer 2u - 63.

A symbol is malformed when sym_last is high on a word other than 255, or when
word 255 arrives without sym_last. A malformed symbol is dropped whole,
counted in SYMS_DROPPED and, from revision 0x02, flagged in SAT_FLAGS.SYM_DROP.
Framing resumes as follows:

* an early sym_last ends the malformed symbol, and the next word is word 0 of
  a new symbol,
* a word 255 without sym_last starts a hunt, in which words are discarded up
  to and including the next word with sym_last.

The drop is counted and flagged one core edge after the word that shows the
fault is written to an input buffer. That is the second core edge after the
block takes the word, or, for a word that waited in the port register, the
second edge after its wait ends. The wait ends when sym_ready rises again or,
for a word taken at the accepting edge of a memory test, when
MBIST_STATUS.BUSY falls (section 6.4).

The input also hunts after the resets given in section 6.3, and words
discarded in a hunt are neither counted nor flagged.

sym_ready is low while no coefficient set is active, while both input
buffers hold a symbol that has not been read, and while the memory test runs
(section 6.4). sym_ready is a register, so it falls in the cycle after the
block takes the word that fills the second buffer, and one more word is
taken in that cycle. That word waits in the port register until a buffer is
released and is written at the edge after sym_ready rises again, so no word
is lost.

3.2 IFFT stream
---------------

A precoded symbol is 256 beats in subcarrier order, with ifft_last high on the
beat of subcarrier 255. Each beat holds x(k) for k = 0 to 3, with I in bits
[32k+15:32k] and Q in bits [32k+31:32k+16], each a 16-bit s8.7 number (value =
raw / 128). ifft_valid stays high and ifft_data stays stable until the beat is
taken.

3.3 Report stream
-----------------

An estimate set is 1024 beats, one complex entry per beat, with I in bits
[15:0] and Q in bits [31:16] as 16-bit two's complement. Beat b (0 to 1023)
carries entry H(r, c) of subband b / 16, where e = b mod 16, r = e / 4 and
c = e mod 4. The beats are thus subband-major and row-major within each 4x4
matrix. rpt_last must be high on beat 1023 and low on every other beat.

A set is malformed when rpt_last is high on a beat other than 1023, or when
beat 1023 arrives without rpt_last. A malformed set never becomes active. One
that begins while CTRL.EST_EN is 1 is dropped, counted in SETS_DROPPED and
flagged in SAT_FLAGS.SET_DROP from revision 0x02, at the core edge after the
estimate writer takes the beat that shows the fault from the report FIFO.
Framing resumes as for symbols:

* an early rpt_last ends the malformed set, and the next beat is beat 0 of a
  new set,
* a beat 1023 without rpt_last starts a hunt, in which beats are discarded up
  to and including the next beat with rpt_last.

The writer also hunts after the resets given in section 6.3, and beats
discarded in a hunt are neither counted nor flagged, so a set cut by a reset
is not counted either.

CTRL.EST_EN is sampled when the estimate writer takes beat 0 of a set from
the report FIFO, one rpt_clk cycle and four to five core cycles after the
port takes it (section 5). With EST_EN at 1 the writer takes beat 0 later
while it holds a whole set that the engine has not taken, while it waits for
the engine to release u_est0 and while the memory test runs, so a write of
EST_EN in that time decides the set. A set that begins while EST_EN is 0 is
discarded as in a hunt, up to and including the next beat with rpt_last, and
is neither counted nor flagged, also when it is malformed. Such a set without
rpt_last on beat 1023 therefore costs the next set as well. A change of
EST_EN in the middle of a set takes effect at the next set.

The report FIFO holds eight beats. rpt_ready comes from a register and is
high only while the FIFO has room for one more beat besides the one that may
already be in its port register. The FIFO fills, and rpt_ready falls, while
the estimate writer holds a whole set that the engine has not yet taken,
waits for the engine to release the half that the next beat goes to, or
takes no beat because the memory test runs (section 6.4).

Each entry is stored as saturate((x + 8) >>> 4) in 12 bits. Only values of
32760 and above saturate, to 2047, and set SAT_FLAGS.EST_SAT.

4. Registers
============

4.1 Register map
----------------

The register map has three revisions, which ID reports. Revision 0x01 is
that of release 1.2. Revision 0x02 is that of release 1.3, the metal-only
change rev2 on release 1.2, and of releases 2.0 to 2.2, whose RTL carries the
same registers (Koloa-THP Specification, sections 7.4 and 10.6). Revision
0x03 is that of release 2.3, which adds the registers of the memory test
(Koloa-THP Specification, section 6.1). The registers are 32 bits wide at
the byte offsets given in the table below, which shows revision 0x03.
Offsets from 0x34 up are unmapped. They read 0, and writes to them are
ignored. All responses are OKAY. SCRATCH is written by byte lane as WSTRB
selects. The fields of CTRL, SAT_FLAGS and MBIST_CTRL lie in byte lane 0 and
are written only when WSTRB[0] is 1. The register file is in core_clk and is
cleared only by the core reset.

====== ============= ====== ========== ===========================================
Offset Name          Access Reset      Fields
====== ============= ====== ========== ===========================================
0x00   ID            RO     0x4B545003 [31:8] constant 0x4B5450, [7:0] REVISION
0x04   CTRL          RW     0x00000001 [0] EST_EN, [1] CLR_COUNTS
0x08   STATUS        RO     0x00000000 [0] COEF_VALID, [1] ACTIVE_BANK,
                                       [2] SWAP_PENDING, [3] ENGINE_BUSY,
                                       [4] EST_SET_READY
0x0C   SETS_DONE     RO     0x00000000 [15:0] sets swapped in, wraps
0x10   SETS_DROPPED  RO     0x00000000 [15:0] malformed sets, saturates at 0xFFFF
0x14   SYMS_DROPPED  RO     0x00000000 [15:0] malformed symbols, saturates at
                                       0xFFFF
0x18   SAT_FLAGS     RW1C   0x00000000 [0] FB_SAT, [1] EST_SAT, [2] OUT_SAT,
                                       [3] Q_SAT, [4] SYM_DROP, [5] SET_DROP
0x1C   VECTORS       RO     0x00000000 [31:0] output beats sent, wraps
0x20   SET_CYCLES    RO     0x00000000 [31:0] core cycles of the last set that the
                                       engine finished, 0 before the first
0x24   SCRATCH       RW     0x00000000 [31:0] free for software
0x28   MBIST_CTRL    WO     0x00000000 [0] START, reads 0
0x2C   MBIST_STATUS  RO     0x00000000 [0] BUSY, [1] DONE, [2] REJECTED, [3] FAIL,
                                       [25:16] FAIL_MACRO
0x30   MBIST_DIAG    RO     0x00000000 [7:0] ADDRESS, [13:8] BIT, [19:16] MACRO,
                                       [27:24] ELEMENT, [31] VALID
====== ============= ====== ========== ===========================================

Bits not listed read 0.

The three revisions differ only in the entries of the table below. Every
other register, field, reset value and access is the same in all three.

======== ============ ============ ============================ =====================
Revision Releases     ID reads     SAT_FLAGS                    0x28, 0x2C and 0x30
======== ============ ============ ============================ =====================
0x01     1.2          0x4B545001   [3:0] as above, [5:4] read 0 unmapped
                                   and writes to them are
                                   ignored
0x02     1.3 to 2.2   0x4B545002   [5:0] as above               unmapped
0x03     2.3          0x4B545003   [5:0] as above               MBIST_CTRL,
                                                                MBIST_STATUS and
                                                                MBIST_DIAG
======== ============ ============ ============================ =====================

REVISION names the register map, not the layout or the speed grade. The two
grades of release 2.0 are one layout and one netlist, and both read
0x4B545002. Both grades and both products of release 2.3 read 0x4B545003. The
grade is the clock set at which the chip runs the block, fixed by the chip's
clock plan, and software cannot read it from the block. A chip whose software
needs the grade keeps it in registers or firmware of its own. Release 1.3 and
release 2.0 read the same ID as well, and software written for revision 0x02
serves both unchanged. So does the square derivative koloa_thp_sq of release
2.1, the same RTL in another layout, which software cannot tell from release
2.0 either (Koloa-THP Integration Notes, section 12.3).

Software written for revision 0x02 runs unchanged on revision 0x03, because
offsets 0x00 to 0x24 keep every field, reset value and access. It must
accept REVISION 0x03 where it checks the revision, and it must not write 1
to bit 0 of offset 0x28, which revision 0x02 ignored and which now starts the
memory test. Software that uses the memory test reads REVISION first and
leaves 0x28 to 0x30 alone below 0x03, where they read 0.

4.2 Fields
----------

The fields are defined in the table below.

================= =================================================================
Field             Meaning
================= =================================================================
REVISION          revision of the register map, 0x01 in release 1.2, 0x02 in
                  releases 1.3 to 2.2 and 0x03 in release 2.3, at either speed
                  grade and in both products, set by tie cells that the metal
                  and via layers alone can change (Koloa-THP Integration
                  Notes, section 10)
EST_EN            1 stores received sets for the engine, 0 discards every new set
CLR_COUNTS        writing 1 clears SETS_DONE, SETS_DROPPED, SYMS_DROPPED and
                  VECTORS, reads 0. The same write sets EST_EN from bit 0, so
                  a clear that keeps sets stored writes 0x00000003
COEF_VALID        a coefficient set is active and symbols are accepted
ACTIVE_BANK       bank read by the datapath, 0 for the "a" macros, 1 for "b",
                  set to 0 by the core reset and left unchanged by a memory
                  test
SWAP_PENDING      a finished set waits for a symbol boundary
ENGINE_BUSY       the engine is factorizing a set
EST_SET_READY     a whole well-formed set is stored and not yet taken
FB_SAT            a feedback coefficient was saturated
EST_SAT           a stored estimate entry was saturated
OUT_SAT           an output sample was saturated
Q_SAT             a rotation coefficient was saturated
SYM_DROP          a malformed symbol was dropped (from revision 0x02)
SET_DROP          a malformed estimate set was dropped (from revision 0x02)
START             writing 1 requests a memory test, reads 0 (revision 0x03)
BUSY              the memory test runs
DONE              a memory test has run to its end since the last accepted start
REJECTED          a start was rejected, because the block was not quiet or
                  test_mode was high
FAIL              OR of FAIL_MACRO
FAIL_MACRO        bit 16 + m is set when a read of macro m failed in the test
ADDRESS           word address of the first failing read
BIT               lowest failing bit of the word of the first failing read
MACRO             macro of the first failing read, numbered as in the Koloa-THP
                  Specification, section 6.1 (0 u_inbuf0 to 9 u_fbb)
ELEMENT           test element of the first failing read, 0 to 12 (Koloa-THP
                  Specification, section 6.2)
VALID             ADDRESS, BIT, MACRO and ELEMENT hold a failing read
================= =================================================================

SYM_DROP and SET_DROP let software find a link fault by polling SAT_FLAGS
alone, without comparing SYMS_DROPPED and SETS_DROPPED with earlier reads.
Each flag is set by the drop pulse that its counter counts, by the rules
below.

* SYM_DROP is set by the pulse that SYMS_DROPPED counts, and SET_DROP by the
  pulse that SETS_DROPPED counts. The flag is set at the core edge that ends
  the cycle of the pulse, the same edge at which the counter takes the
  pulse, so it reads 1 from the next cycle on.
* A drop sets the flag whatever the counter does. It sets the flag while the
  counter stands at 0xFFFF, and in a cycle in which a write of CLR_COUNTS
  clears the counter and the drop is not counted.
* Only a new drop sets a cleared flag. A counter that stands at 0xFFFF does
  not set it again.
* No other event gives a drop pulse. Words and beats discarded in a hunt, and
  a set discarded while EST_EN is 0, set neither flag.
* A write of 1 to the bit with WSTRB[0] high clears the flag. A write of 0,
  or a write with WSTRB[0] low, leaves it unchanged. A drop in the cycle of
  the clearing write leaves the flag set.
* The core reset clears both flags. A write of CLR_COUNTS or of EST_EN, and
  an AXI or report reset, leave them unchanged.

The memory test fields follow the rules below.

* A write of 1 to START with WSTRB[0] high requests a test. A write of 0, or
  with WSTRB[0] low, does nothing. The request reaches the test one core
  cycle after the register file takes the write, at the core edge at which
  s_axi_bvalid of that write rises, and is decided there.
* The start is ignored while BUSY is 1, and no field changes.
* The start is rejected while test_mode is 1, or while the block is not
  quiet (Koloa-THP Specification, section 6.4). REJECTED is set, BUSY stays
  0, and DONE, FAIL, FAIL_MACRO and MBIST_DIAG keep their values.
* Otherwise the start is accepted. BUSY is set, DONE, REJECTED, FAIL_MACRO
  and MBIST_DIAG are cleared, STATUS.COEF_VALID reads 0 from the same edge,
  and a pending swap is cancelled.
* BUSY falls and DONE rises at the same core edge, 97,350 core cycles after
  the accepting edge. FAIL_MACRO and FAIL are final from that edge.
* MBIST_DIAG is loaded at the first failing read of a test and then holds
  until the next accepted start or core reset.
* REJECTED is sticky until the next accepted start or core reset.
* The core reset stops a test and clears every field. An AXI or report reset
  leaves the test and its fields unchanged.

A test that passes leaves MBIST_STATUS at 0x00000002 and MBIST_DIAG at
0x00000000. A test that fails reads DONE and FAIL set, with one FAIL_MACRO
bit for each failing macro, such as 0x0020000A for macro 5 alone.

4.3 AXI4-Lite transfers
-----------------------

The slave takes one write and one read at a time, and its write and read
channels are independent, so a write and a read can be in flight together.
awvalid, wvalid, arvalid and the address, data and strobe inputs go straight
into registers. s_axi_bready and s_axi_rready act at the edge that samples
them, through one gate in front of the bvalid and rvalid registers.

The steps of a write are given in the table below. Edge 1 is the first
s_axi_aclk edge that samples both s_axi_awvalid and s_axi_wvalid high. The
slave waits for both valids, which may rise in either order, so the master
must not wait for a ready before raising the other valid.

============== ==============================================================
AXI edge       Write
============== ==============================================================
1              both valids sampled high
2              s_axi_awready and s_axi_wready rise together for one cycle
3              address and data handshake
4              request handed to the register file with address, data and
               strobes
4 + 1 core     register written
5              s_axi_bvalid rises, held until s_axi_bready
6              earliest response handshake
============== ==============================================================

The next write is opened only after s_axi_bvalid has fallen, so with
s_axi_bready held high the slave takes one write every five AXI cycles.

The steps of a read are given in the table below. Edge 1 is the first edge
that samples s_axi_arvalid high.

============== ==============================================================
AXI edge       Read
============== ==============================================================
1              s_axi_arvalid sampled high
2              s_axi_arready rises for one cycle
3              address handshake
4              request handed to the register file
4 + 1 core     register value sampled, one core cycle later if a write is
               served in that cycle
5 (6)          s_axi_rvalid rises with s_axi_rdata, held until s_axi_rready
============== ==============================================================

The read returns the value of the register at the core edge that serves it.
Reads have no side effects.

5. Throughput and Latency
=========================

With ROT_MACS = 2 the block sustains one vector every eight core cycles, 17.5
million vectors per second at 140 MHz and 20.0 million at 160 MHz, so a symbol
of 256 vectors takes 2,048 core cycles. The sustained rate is reached with
sym_valid and ifft_ready held high.

The latency from the read of the input buffer to the vector's entry into the
output queue is at most 16 core cycles. Time in the output queue while
ifft_ready is low is not counted. The gap that follows a stall of the IFFT
is given in the Koloa-THP Specification, section 4.3.

The report FIFO took 999 beats in 1000 rpt_clk cycles in its unit bench
(tests/unit/infra/thp_rpt_fifo_tb.sv) with the core side always ready, and
854 when every synchronizer bit was taken one edge late. A beat reaches the
estimate writer one rpt_clk cycle plus four to five core cycles after it is
accepted. An estimate set therefore needs at least 1024 rpt_clk cycles
(8.2 us) on the link, and the engine then takes 37,066 core cycles (265 us
at 140 MHz, 232 us at 160 MHz) to factorize it.

The memory test holds the ports for the test time of the Koloa-THP
Specification, section 6.7, and a new estimate set must then be received and
factorized before symbols are accepted again.

6. Concurrent Requests
======================

6.1 Registers
-------------

AXI requests reach the register file through one request and acknowledge
handshake for writes and one for reads. The outcomes where requests meet on one
register are given in the table below.

=============================================== ===================================
Requests                                        Outcome
=============================================== ===================================
read handshake at the same s_axi_aclk edge as   the write is done first, and the
the write handshake, or later                   read returns the new value
read handshake one edge or more before the      the read returns the old value
write handshake
write of CLR_COUNTS in the cycle of a counted   the clear wins and the event is not
event                                           counted
write of CLR_COUNTS in the cycle of a dropped   the drop is not counted, and from
symbol or set                                   revision 0x02 it sets SYM_DROP or
                                                SET_DROP
write of 1 to a SAT_FLAGS bit in the cycle in   the flag stays set, for every flag
which that flag is raised                       of every revision
write of START while BUSY is 1                  ignored, no field changes
read of MBIST_STATUS with its handshake at the  BUSY, DONE and REJECTED as before
same s_axi_aclk edge as the write handshake of  the start
START
read of MBIST_STATUS with its handshake one     the outcome of the start, BUSY or
s_axi_aclk edge or more after the write         REJECTED set, or nothing changed
handshake of START                              if the test was already busy
read of MBIST_STATUS in the cycle in which      either the old or the new value,
BUSY falls                                      the order is free, and DONE reads
                                                1 whenever BUSY reads 0 after an
                                                accepted start
read of STATUS, a counter or SET_CYCLES in the  the value at the sampling edge is
cycle in which it changes                       returned, either the old or the new,
                                                the order is free
=============================================== ===================================

The cycle of a write is the core cycle that ends at the edge at which the
register file takes it (section 4.3). The cycle of a counted event is the
cycle after the handshake for a beat that VECTORS counts, and the cycle
after the swap for a swap that SETS_DONE counts (Koloa-THP Specification,
section 5.1). The cycle of a drop is given in sections 3.1 and 3.3.

6.2 Memories and coefficient banks
----------------------------------

Each macro is single-port, so no two units access one macro in one cycle. The
protocol below ensures it, and an assertion in the SRAM wrapper checks it.

=============================================== ===================================
Requests                                        Outcome
=============================================== ===================================
framer write and datapath read of one input     cannot meet, a buffer is written
buffer                                          only after its last read
estimate writer and engine on one estimate      cannot meet, a half is written only
macro                                           before the engine takes the set or
                                                after the engine releases that half
engine write and datapath read of one           cannot meet, the engine writes only
coefficient macro                               the shadow bank, and only while it
                                                is free
bank swap and engine write                      cannot meet, a swap follows only
                                                the engine's last write of a set
memory test and any functional access           cannot meet, a start is accepted
                                                only while the block is quiet, and
                                                during the test no unit accesses a
                                                macro (section 6.4)
=============================================== ===================================

6.3 Resets against transfers
----------------------------

A reset of one domain can meet a transfer in flight on any port. The outcomes
are given in the table below.

================ ================== ===========================================
Reset            Transfer           Outcome
================ ================== ===========================================
rst_n            AXI transfer       The ready outputs are low from core edge 6
                                    after rst_n falls. A handshake completed
                                    before then is done by the register file
                                    before the core reset, which then clears
                                    its effect, and its response is given as
                                    usual, also during the core reset. No new
                                    handshake opens until core_quiesce falls,
                                    32 core edges after rst_n rises.
rst_n            report beat        rpt_ready is low from 6 core edges and 4
                                    rpt_clk edges after rst_n falls. Beats in
                                    the FIFO and the partial set are dropped
                                    without a count, and the writer hunts
                                    again.
rst_n            symbol word        sym_ready falls when core_rst_n is
                                    asserted, 19 to 30 core edges after rst_n
                                    falls. The partial symbol is lost, and the
                                    input hunts again.
rst_n            output beat        ifft_valid falls when core_rst_n is
                                    asserted. A beat not yet taken is lost, and
                                    the symbol ends without ifft_last.
s_axi_aresetn    AXI transfer       The slave is idle, with its ready and
                                    response valid outputs low, from 3 AXI
                                    cycles after s_axi_aresetn falls, and any
                                    response is dropped. A write whose
                                    handshake is at or before the first edge
                                    that samples s_axi_aresetn low is done
                                    whole, and any other write is not done at
                                    all. The register file is unchanged
                                    otherwise.
s_axi_aresetn    other ports        no effect
rpt_rst_n        report beat        rpt_ready is low from 3 rpt_clk cycles
                                    after rpt_rst_n falls. Beats in the FIFO
                                    and the partial set are dropped without a
                                    count, and a whole set already stored is
                                    kept.
rpt_rst_n        other ports        no effect
rst_n            memory test        The test stops when core_rst_n is
                                    asserted, and every field of MBIST_STATUS
                                    and MBIST_DIAG reads 0 after the reset.
                                    Both banks are invalid, as after every
                                    core reset.
s_axi_aresetn    memory test        no effect, the test runs on and its
                                    fields keep their values
rpt_rst_n        memory test        no effect on the test. The FIFO is
                                    cleared and, after the test, the writer
                                    hunts to the next rpt_last.
================ ================== ===========================================

A reset also decides the framing of each stream after it. The streams that
each reset disturbs are given in the table below. A stream marked unchanged
loses, repeats and delays no word or beat, and the symbol input and the
estimate writer keep their framing through that reset.

================ ===================== ===================== =====================
Reset            Symbol stream         IFFT stream           Report stream
================ ===================== ===================== =====================
rst_n            hunts to the first    cut symbol ends       hunts to the first
                 sym_last              without ifft_last     rpt_last
s_axi_aresetn    unchanged             unchanged             unchanged
rpt_rst_n        unchanged             unchanged             hunts to the first
                                                             rpt_last
================ ===================== ===================== =====================

The hunt of the symbol input ends with the first word with sym_last that the
block accepts after the reset, and the next word is word 0 of a symbol. The
rest of the symbol that the framer was sending when the reset came is
therefore lost, or the whole next symbol if the reset fell between two
symbols. After a core reset the IFFT stream starts again at subcarrier 0.

The hunt of the estimate writer ends with the first beat with rpt_last that
the writer takes from the report FIFO after the reset. The reset reaches the
writer at the second core edge after the second rpt_clk edge that follows
the fall of rpt_rst_n, or an edge later where a synchronizer resolves late.
A set whose rpt_last the writer has not taken from the FIFO by then is cut,
and its stored beats and the beats in the FIFO are dropped. A well-formed set
whose rpt_last the port took four or more rpt_clk cycles before rpt_rst_n
falls is therefore kept, and one taken later can be kept or cut by the phase
of the clocks. A set is kept or dropped whole. If the rpt_last of a cut set
is still to come on the link, the hunt ends on it and the next set is kept.
A cut set whose rpt_last was already in the FIFO costs the next set as well,
and after a reset between two sets the whole next set is discarded. After a
report reset a set that is already stored whole, or already taken by the
engine, is kept and becomes active as usual, and the active set stays in use
until then.

A transfer offered in the first cycle after a reset ends is held off, not
lost, until its port opens. The ports open as follows:

* the AXI slave after its own reset at once, so that the earliest handshake of
  a transfer offered in the first cycle is at the fifth AXI edge after
  s_axi_aresetn rises, and after a core reset at the first AXI edge that
  samples core_quiesce low, 32 core edges after rst_n rises,
* rpt_ready when both sides of the FIFO are out of reset, the clear handshake
  of its pointers has finished and core_quiesce is low,
* sym_ready when a coefficient set is active.

6.4 Memory test against transfers
---------------------------------

A memory test started while the block is quiet (Koloa-THP Specification,
section 6.4) meets the transfers on each port as the table below gives. The
accepting edge is the core edge at which BUSY rises.

=============== ================================================ ================================
Port            During the test                                  After the test
=============== ================================================ ================================
symbol          sym_ready is low from the cycle after the        the waiting word is stored as
                accepting edge. A word offered in the cycle of   word 0 of the next symbol, or
                the accepting edge, while sym_ready is still     goes to the hunt if one was
                high, is taken and waits in the port register.   under way, and sym_ready stays
                No word is stored, dropped or counted.           low until a new coefficient
                                                                 set is active
report          the estimate writer takes no beat. The FIFO      the writer takes the waiting
                fills, and rpt_ready falls once it holds eight   beats in order and goes on
                beats and one more waits in its port register.   with its set, hunt or discard,
                No beat is lost.                                 so a set that straddles the
                                                                 start is stored whole and used
                                                                 as usual
IFFT            ifft_valid stays low, because the start needs an vectors leave again once a set
                empty output queue                               is active and symbols arrive
AXI4-Lite       every access is served as usual                  as usual
=============== ================================================ ================================

The start marks both coefficient banks invalid, so STATUS.COEF_VALID reads 0
from the accepting edge and a set waiting for its swap is discarded. Apart
from these and its own fields the test changes no register, so ACTIVE_BANK,
CTRL, the counters, SAT_FLAGS, SET_CYCLES and SCRATCH keep their values.
After the test the symbol input and the estimate writer keep their framing,
and the first set received after the test, or one that straddles the start,
becomes active when the engine has factorized it.
