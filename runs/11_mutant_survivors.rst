..
   -----------------------------------------------------------------------------
   11_mutant_survivors.rst    Mutants left alive by the testbench
   -----------------------------------------------------------------------------

==========================
Run 11: Mutant Survivors
==========================

1. Runs
=======

The mutant step of sign-off was run on the RTL with two draws of mutants,
seed 1 and seed 2, each once with the testbench of commit 7b0c0ba and once
with the testbench and cases of commit ed60113 (3 threads, ``--only
mutants``, with ``--seed 2`` for the second draw). Each draw holds 30
mutants over the whole design, of which at least 85% must be caught, and
20 in the control logic, of which at least 70% must be caught. A mutant that
the step proves equivalent to the RTL is left out of the count.

2. Bench Changes
================

The testbench of commit de54b4a adds these checks:

* the edge at which a read samples VECTORS, alone and beside a write handed
  over at the same AXI edge (one core edge later beside a write),
* sym_ready and ifft_valid low from edge 20 of a core reset with both ports
  idle, and no core reset between edge 19 and edge 29 while rpt_ready is
  still high, in a run with a 50 ns report clock,
* SET_CYCLES at 37,066 after every swapped set,
* s_axi_bresp and s_axi_rresp at OKAY in every cycle, not only at the
  handshake.

The cases of commit ed60113 give the ill-conditioned set a subband whose last
receive row is zero, so that the engine takes the zero pivot rule. Each new
check was seen to fail once on a broken copy of the RTL.

3. Result
=========

The seed-2 draw failed its bar for the whole design with the earlier bench:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 275 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The new checks catch mutant 92 of seed 1 (the read request of the register
file held at 1) and mutant 14 of seed 2 (the report FIFO's idle answer held at
1). The table below gives the counts of both draws before and after.

======  ============  ===================  ========================
Draw    Bench         Whole design         Control logic
======  ============  ===================  ========================
seed 1  7b0c0ba       29 of 30, pass       16 of 20, pass
seed 1  ed60113       29 of 30, pass       17 of 20, pass
seed 2  7b0c0ba       25 of 30, fail       17 of 20, pass
seed 2  ed60113       26 of 30, pass       17 of 20, pass
======  ============  ===================  ========================

One further mutant of each draw was proved equivalent and is not counted
(thp_est_wr.sv:74, hunting_q without reset, in the seed-1 control draw, and
thp_sync.sv:20, the first stage of the read pointer synchronizer without
reset, in the seed-2 whole-design draw). The seed-1 counts with the final
bench are those of the run record Sign-Off From a Clean Checkout.

4. Surviving Mutants
====================

Eleven mutants survive the final bench, four in the seed-1 draw and seven in
the seed-2 draw. For each one the table below gives an argument that it
changes no output under legal inputs. These are arguments, not proofs, and
the mutant step proved none of them equivalent.

.. list-table::
   :header-rows: 1
   :widths: 9 27 64

   * - Draw, No.
     - Place and change
     - Argument
   * - seed 1, 1
     - thp_reset_ctrl.sv:63, wait_q not cleared in S_RUN
     - Every path into S_RUN passes the late reset from the far end of the
       request line, which clears wait_q, so wait_q is 0 in S_RUN. Only a
       random power-up state before the first late reset differs, and the
       Specification (section 8.5) leaves the core outputs undefined until
       edge 30.
   * - seed 1, 95
     - thp_reset_ctrl.sv:74, 'axi_idle && rpt_idle' stuck at 0 in the logic
       of state_q
     - reset_q_n still falls at edge 19, because its own logic is unchanged.
       The state stays S_QUIESCE instead of S_RESET until the late reset at
       edge 30 puts it in S_RESET. quiesce_q and reset_q_n are the same in
       both states, so no output changes.
   * - seed 1, 96
     - thp_axi.sv:196, wr_addr, wr_data and wr_strb loaded in every AXI
       cycle
     - The register file samples them only at the core edge right after
       wr_req rises, before the next AXI edge can load other values (wr_ack
       is always low then, since the write start waits for it). A request is
       never left pending into a core reset, because axi_idle waits for it.
   * - seed 1, 104
     - thp_seq.sv:167, word_valid without reset
     - During reset its input is 0, because running and inbuf_full are reset,
       and the internal reset lasts at least 13 cycles, so word_valid clears
       from its input. A stray word_valid of one cycle only loads datapath
       registers without reset, which the next vector overwrites.
   * - seed 2, 8
     - thp_axi.sv:180, w_valid_q stuck at 1 in the wr_req condition
     - The change shows only if wvalid falls before its handshake while
       awvalid stays high, which AXI forbids. An AXI reset drops both.
   * - seed 2, 18
     - thp_regs.sv:68, wr_ack without reset
     - wr_req is low during every core reset (the quiesce and axi_idle see to
       it), so wr_ack clears from its input within one cycle.
   * - seed 2, 20
     - thp_factor.sv:312, bit 1 of one compare constant of the busy
       scoreboard inverted
     - The engine's sequence of operations does not depend on the data, and
       every run gives the same SET_CYCLES (37,066, now checked) and
       bit-exact coefficients, so the changed scoreboard entry never stalls
       or releases an operation differently.
   * - seed 2, 25
     - thp_rotate.sv:38, stage without reset
     - The 11-bit shift register clears from its input in 11 reset cycles,
       and the internal reset lasts at least 13. The change shows only with a
       shorter core reset, which needs test_mode (shift mode).
   * - seed 2, 96
     - thp_rpt_fifo.sv:228, core_open reduced to ~rd_ack_q
     - After a core reset the write side is cleared while the core side is
       still held, so no word is pending when it opens. After a report reset
       the only change is one more core cycle in which a beat already in the
       FIFO output register is popped. That is the outcome of the same reset
       arriving one core cycle later, which the specification cannot tell
       apart.
   * - seed 2, 100
     - thp_seq.sv:278, shadow_free without reset
     - Its input is 1 during reset, and the engine is in reset too. After the
       release the engine needs a whole stored set before it looks at
       shadow_free.
   * - seed 2, 106
     - thp_factor.sv:614, div_write in every DIVIDE cycle
     - The extra writes put partial quotients into the same feedback word of
       the shadow bank, and each is overwritten by the final write at DIV_END
       before set_done. The shadow bank is not read meanwhile.

5. Earlier Survivor
===================

An earlier draw left acc_b_re[3] of thp_cancel stuck at 0 undecided. It is in
neither current draw. The accumulator holds s(k) 2^12 + 2^11 minus the
feedback products, and the point v(0) from the mapper has its nine fraction
bits always zero, so every product with v(0) is a multiple of 2^9. The sum is
exact modulo 2^28, so acc_b[8:0] is always 0 and a stuck-at-0 on bit 3
changes nothing. The mutant step left it undecided, because the argument
needs the multiplier.

6. Not Checked
==============

The arguments of section 4 were not turned into proofs or into further bench
checks. ifft_data, ifft_last and s_axi_rdata are not checked while their
valid is low, because the specification defines no value there, and
scan_out is not checked in the RTL, where it is tied low. The check that the
core reset waits for rpt_ready has teeth only in the run with the 50 ns
report clock.
