=======================
Koloa-THP Design Review
=======================

1. Scope
========

The plan of the block was reviewed against the requirements before any design
work, by working concrete cases through it and recomputing its budgets. Each
finding below gives the case that fails, its severity, the fix made in the
plan or the reason for none, and the test or run that covers it. A serious
finding breaks the function, a target or a requirement of the block. A minor
finding is a weakness of a budget or a check.

A run named +test=NAME is a run of the top-level testbench. All twelve runs
pass in the testbench step of sign-off (run records Release 1.1 Sign-Off and
Release 1.2 Sign-Off).
Run records are named by their titles.

2. Review of the Plan
=====================

The findings of the review of the plan are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The rotation applied x = Q v with H = L Q, so the receiver saw
       L Q Q v instead of L v. With H = diag(j, 1, 1, 1) the point 63+1j was
       decoded as -63-1j.
     - Serious
     - The rotation applies x = Q^H v = Q_r v, where H^H = Q_r R. The engine
       stores Q^H, so word 4s+k of u_rot0 holds column k of rows 0 and 1.
     - The case generator passes every expected symbol of the random,
       ill-conditioned and diagonal sets through the model receiver and fails
       on a lost index, and it requires the receiver to reject x = Q v on the
       diagonal channel. Runs +test=workload and +test=backpressure compare
       each output symbol with those cases.
   * - R2
     - With ROT_MACS = 1 the sixteen products of a vector run one per cycle,
       so the latency grows to 22 cycles, over the 16-cycle bound, and the
       rate is one vector per 16 cycles against the goal of 8. A choice by
       cell count selects 1 once the count at 2 exceeds about 33,500.
     - Serious
     - ROT_MACS is kept at 2 (S3). The cost of 1 is stated in the
       specification.
     - Latency assertion of the output queue in every run, and
       +test=workload, which measures 8.000 cycles per vector over 6,144
       beats. The run record First Synthesis of the RTL gives the cell counts
       at both settings.
   * - R3
     - The first set after reset could never become active. sym_ready was low
       until a set was active, a set swapped only at a symbol boundary, and no
       symbol could enter.
     - Serious
     - A finished set swaps in at once when no symbol is in progress.
     - +test=workload sends two sets back to back from reset, the first for
       framing, then traffic, with no register access. +test=idle_sets
   * - R4
     - A core reset in mid-symbol lost framing for good. The framer resumed at
       word 100, which was stored as subcarrier 0. The estimate writer had the
       same fault after a report reset at beat 600 or a malformed set.
     - Serious
     - sym_last and ifft_last were added. After any reset the symbol input
       discards words up to the next sym_last and the estimate writer beats up
       to the next rpt_last. A set with rpt_last off beat 1023 is dropped and
       counted.
     - +test=core_reset (word 100), +test=rpt_reset (rpt_last at beat 500, a
       set without rpt_last, report reset at beat 600), +test=core_phases
   * - R5
     - An asynchronously asserted reset changed registers read by another
       domain at a random phase. An AXI reset during a write could change the
       strobe and address inside the setup window of the register file.
     - Serious
     - Each reset is asserted and released in step with its own clock. Another
       domain sees a reset only through a two-flop synchronizer, and each side
       of the report FIFO is cleared from its own synchronized reset.
     - +test=sweep_axi (each reset started in each of 24 core cycles of an
       AXI write, and the AXI reset in each of 12 cycles of a read),
       +test=sweep_rpt (each reset at 16 steps across a report beat),
       +test=axi_reset
   * - R6
     - The locked cell ceiling of 62,000 lets synthesis reach 93,000 cells,
       three times the planned size.
     - Minor
     - None. The ceiling stays at twice the estimate, because synthesis
       settings alone move the count by half. The count is tracked against
       31,000.
     - Run record First Synthesis of the RTL: 38,848 logic cells at
       ROT_MACS = 2, 1.25 times the
       estimate and 0.63 times the ceiling
   * - R7
     - One bank select cannot serve reads that straddle a symbol boundary.
       Subcarrier 255 would mix columns of two sets, or subcarrier 0 the new
       Q with the old b.
     - Minor
     - Every read carries the bank bit of its own vector, and the released
       bank goes to the engine only after its last read.
     - +test=workload swaps the second set in the middle of full-rate traffic,
       and each symbol must match one set whole. +test=backpressure
   * - R8
     - The 16-cycle latency assertion would fire under ordinary IFFT
       back-pressure.
     - Minor
     - The assertion runs from the input buffer read to the vector's entry
       into the output queue.
     - Latency assertion in +test=backpressure, with ifft_ready low 45% of
       the time and a 4,000-cycle stall
   * - R9
     - A finished set waiting for a symbol boundary while the framer was idle
       blocked the engine and the link without limit.
     - Minor
     - Covered by the fix of R3.
     - +test=idle_sets
   * - R10
     - A diagonal channel gives q = +1, outside [-1, 1), which wrapped to -1.
       An estimate entry of 32767 overflowed when rounded to 12 bits.
     - Minor
     - q saturates to 2047/2048 and the estimate rounding saturates.
     - The diagonal set of +test=backpressure, with estimates of 32767 on
       even subbands, which must raise EST_SAT and Q_SAT
   * - R11
     - An AXI input-to-output path, or a core register driving an AXI output,
       cannot meet 7.9 ns in and 7.9 ns out at 70 MHz.
     - Minor
     - Every port is registered on its own clock, inputs and outputs alike.
     - Run record First Sign-Off and the ECO: the first whole sign-off run
       passed slack, port budgets included, in both modes at all three
       corners
   * - R12
     - An early SRAM clock of 0.5 ns left about 2,000 hold buffers, because
       data hold into the macros is 1.04 ns at the slow corner.
     - Minor
     - The SRAM branch is about 1.0 ns early at the slow corner, and the hold
       buffer share is measured on each layout.
     - Run record Clock Tree and Route to GDS: the routed SRAM branch is
       ahead of the registers by 0.987 ns. Hold buffers take 2.26% of the
       cell area (1,975 cells) in the run record Sign-Off From a Clean
       Checkout
   * - R13
     - Duplicating v(k) still leaves about 28 loads on each copy, against a
       fanout limit of 8.
     - Minor
     - Two buffer levels are counted in the first cycle of the recurrence and
       of the CMAC.
     - Run record Setup Timing at Placement: the recurrence into the CMAC
       register copies missed by 0.177 ns at placement before setup repair
       and met after it. The first whole sign-off run passed setup (run
       record First Sign-Off and the ECO).
   * - R14
     - The 1.6:1 ratio had been applied to the core, which gives a die of
       1.583:1.
     - Minor
     - The ratio applies to the die, by the plan's own estimate about
       1258 x 2014 um with a margin of 17.5 um. The fixed outline is
       1320.96 x 2113.02 um (1.5996:1) in the run record Sign-Off From a
       Clean Checkout.
     - The floorplan check of the placed design in CI (make
       check-floorplan), which a copy with a turned macro and a moved pin
       must fail
   * - R15
     - The engine needs at least 10,500 cycles for a set, so a set can swap in
       at most every five to six symbols.
     - Minor
     - The specification states the cycle count that the RTL reaches.
     - Engine unit bench and +test=workload, which report 37,066 cycles a
       set. The specification states the figure.

3. Second Review of the Plan
============================

A second review of the plan, after the fixes above, found the five faults in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The AXI and report ports still accepted transfers after the core domain
       had entered reset. An AXI write accepted while rst_n was low was
       answered OKAY but never reached the register file, and report beats
       were taken into a FIFO whose read side was in reset.
     - Serious
     - A core reset first quiesces both ports. The AXI slave and the report
       side stop accepting transfers, finish what was handed to the core and
       answer idle, and only then is the core reset asserted. They reopen
       after the core leaves reset.
     - Port closure monitors in all runs, +test=core_reset,
       +test=sweep_axi, +test=sweep_rpt and +test=reset_min, which makes a
       write in the first cycle after the core reset
   * - S2
     - An estimate set dropped after the engine had factorized part of it
       could end up active. The engine began on the first half while the
       second was still arriving, and a misplaced rpt_last then dropped the
       set after coefficients from it had been written.
     - Serious
     - The engine starts a set only after beat 1023 has been stored with
       rpt_last. A dropped set is never taken.
     - +test=rpt_reset sends a set without rpt_last while the engine works
       on the set before, and checks that it is counted and never used
   * - S3
     - Choosing ROT_MACS by the cell count nearest 31,000 could select 1 and
       give up the throughput goal and the latency bound for a size figure.
     - Serious
     - ROT_MACS is kept at 2. The cell count is recorded against the 31,000
       estimate and does not select the structure.
     - +test=workload at ROT_MACS = 2 (8.000 cycles per vector), and the
       run record First Synthesis of the RTL, which gives 38,848 and 35,499
       logic cells at the two settings and keeps 2
   * - S4
     - Paths between core_clk and axi_clk were timed with zero skew between
       two clock ports fed from a divider outside the block. Any difference
       in arrival at the ports went straight into the hold and setup margin
       of those paths.
     - Serious
     - The arrival of s_axi_aclk may differ from that of clk by at most
       0.20 ns either way. The constraints add 0.20 ns to the setup and hold
       uncertainty of the paths between the two clocks, and the limit is
       handed to the integrator as a constraint.
     - The func and shift constraints carry the 0.20 ns, and the first whole
       sign-off run passed slack with them (run record First Sign-Off and
       the ECO). The project's skew check (make check-clock-skew) requires
       positive slack on all paths between the clocks and the two trees
       within 0.143 ns of each other. It passes in the run record Sign-Off
       From a Clean Checkout, with pairs within -0.058 to 0.068 ns at the
       slow corner and -0.018 to 0.044 ns at the fast corner.
   * - S5
     - An AXI reset or a report reset alone had no stated effect on the
       framing of the streams. The Integration Notes and the Specification
       discarded the first symbol and the first estimate set after every
       reset, while the Interface Specification gave an AXI reset no effect
       on other ports, so a framer could not tell whether a symbol sent
       across an AXI or report reset would be kept.
     - Serious
     - No RTL change. Only the core reset makes the symbol input hunt. The
       core and report resets make the estimate writer hunt to the first
       rpt_last that it takes, so a report reset costs the set that it cuts,
       or the next whole set when it falls between sets, and keeps a set
       already stored. An AXI reset makes no stream hunt. The Koloa-THP
       Interface Specification, section 6.3, states this, and the Koloa-THP
       Specification, section 8.2, and the Koloa-THP Integration Notes,
       sections 3 and 5, refer to it.
     - +test=axi_reset_symbol (AXI reset of 16 AXI cycles during a write,
       with the framer and the IFFT in mid-symbol and the link in mid-set)
       and +test=rpt_reset_symbol (report resets with a set stored behind
       the engine's, in mid-set and between sets). Each compares every
       output symbol with the model, requires a beat every 8 cycles across
       the reset and checks the symbol, beat and register counts.

4. Review of the Signed-Off Block
=================================

A reading of the signed-off block at commit 042e882 (documents,
constraints, flow, checks and the routed picture, with no run) found the
faults in the table below. Each was then reproduced or measured by the run
named in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Three scan chains ended on flops without reset, so scan_out[1], [2]
       and [4] stayed unknown after reset in functional mode. A chip-level
       gate simulation with X checks stops on them. The reset check judged
       only control outputs, and only on netlists before scan.
     - Serious
     - The scan stitching ends every chain on a flop cleared by its
       domain's reset. The reset check judges every output port, scan_out
       included, on the stitched netlist.
     - make check-reset-known on the placed netlist and in make signoff on
       the final one, and check-reset-known-fails-scan, which fails on a
       copy whose chain 1 ends on a flop without reset (run record Scan
       Chains Ending on Reset Flops)
   * - C2
     - The constraints set no clock-path slew limit, so the clock slew check
       judged nothing and passed. The SRAM hold figures that size the early
       SRAM branch hold only up to a clock slew of 0.15 ns, and the tree
       reached 0.177 ns on 32 pins at the slow corner.
     - Minor
     - A limit of 0.15 ns on every clock in both modes, derived in the
       Koloa-THP Specification, section 11.4. The tree builder aims at it,
       and the ECO sizing of the AXI tree refuses a size that breaks it.
     - make check-clock-slew at three corners in both modes,
       check-clock-slew-fails and check-clock-slew-no-limit-fails (run
       record Clock-Path Slew Limit)
   * - C3
     - The functional constraints kept a scan lockup latch section, guarded
       by -quiet, that could match nothing, because every chain holds one
       clock. Such a constraint hides a later mistake from the check for
       constraints that match nothing.
     - Minor
     - The section is removed.
     - The sdc check of sign-off and check-place, which fail on a
       constraint that matches nothing
   * - C4
     - The documents disagreed on which reset frames which stream, and case
       S5 of the second review had no row.
     - Serious
     - See S5.
     - See S5.
   * - C5
     - The specification still planned about 31,000 cells, while the block
       counts 38,682 logic cells, and gave no count by unit.
     - Minor
     - The Koloa-THP Specification, sections 1 and 13, give the measured
       count and a table of each unit against the plan's unit estimates,
       with what costs the engine its cells. The design is neither padded
       nor cut.
     - make unit-cells on the synthesized netlist of the frozen RTL
   * - C6
     - The factorization engine, the largest unit, has no clock gate, and
       the estimate writer gates only its data registers, while the plan
       gates both when idle.
     - Minor
     - Left open in release 1.0, whose RTL was frozen. Fixed in release
       1.1: the RTL freeze was lifted for this change alone, and the engine
       and the estimate writer's control registers are gated as the
       Koloa-THP Specification, section 11.3, states. The cases that a gate
       can break are listed in section 5.
     - Rows G1 to G5, and the power check of sign-off in the run record
       Release 1.1 Sign-Off (40.18 mW against 57.02 mW)

5. Clock Gating of Release 1.1
==============================

The clock gates added for finding C6 change when 2,994 registers of the
engine and 19 of the estimate writer load. Each gate can break the block in
the ways listed in the table below, with the test or run that covers each.
A gate's openings are checked cycle by cycle against the schedule of the
Koloa-THP Specification, section 11.3, by the engine unit bench and the
estimate writer's unit bench (make unit), which also fail on broken copies
of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A register loses a load in the first cycle after its gate opens,
       because the enable comes a cycle late or the gate closes a cycle
       early.
     - Serious
     - Every enable is the load condition of its registers in the same
       cycle, or the valid bit that travels with them, and the gate's latch
       passes the edge that ends that cycle.
     - The gate checks of both unit benches, which fail on a stage gate fed
       by the next valid, an output gate fed by the previous one and a
       division gate closed in its last cycle; the bit-exact comparison of
       the engine bench; the twelve testbench runs on the RTL and, in the
       gatesim check, on both netlists; equivalence of the netlist with the
       RTL
   * - G2
     - A register with an asynchronous reset sits behind a closed gate, so a
       simulation that starts with the reset low never loads its reset
       value.
     - Minor
     - The gates of the scoreboard, the set counter and the writer's
       control registers are open while the reset is asserted. The other
       gated registers have no reset.
     - The unit benches check that these gates are open in reset; make
       check-reset-known on the placed and final netlists; the gatesim
       check from three random starts and from all ones
   * - G3
     - Scan shift stops at a closed gate, so the chains through the gated
       registers do not shift.
     - Serious
     - Every gate is thp_clock_gate, whose test enable is scan_en.
     - make check-scan-shift, which shifts a pattern through all eight
       chains, the gated registers included, on the placed and final
       netlists
   * - G4
     - An enable path misses setup at its gate, which is clocked earlier
       than the registers below it.
     - Serious
     - The enables start at core_clk registers of their own unit and are
       short.
     - The gating checks in the slack check of sign-off, in both modes at
       every corner; make clock-gates, which gives each gate's enable slack
       at the slow corner
   * - G5
     - A gate is held open while its unit is idle, which costs power and
       changes no result.
     - Minor
     - Each enable opens only for a load, and the engine's gates are closed
       between sets except the scoreboard's, which opens only with an
       operation or a reset.
     - The gate checks of both unit benches, which fail on copies with a
       gate held open where no function check fails; make power-idle,
       which gives the power with no estimate set arriving

6. Spare Cells and Revision of Release 1.2
==========================================

Release 1.2 adds the spare clusters and the revision tie cells of the
Koloa-THP Specification, section 10.5. Each can break the block, or the
metal-only change that it is made for, in the ways listed in the table
below, with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A repair step resizes, moves or removes a spare cell, or dead-logic
       removal drops the cells whose outputs are open, so the cell that a
       metal-only change counts on is gone or elsewhere.
     - Serious
     - Every spare and revision cell is dont_touch from the start of the
       floorplan stage, before dead-logic removal, and is placed FIRM
       before global placement. Synthesis keeps the cells by their keep
       attribute.
     - make spare-cells on the final netlist, DEF and GDS, which fails on
       a copy with a spare cell removed
   * - E2
     - A spare flip-flop breaks the shift of its chain, because its scan
       input or its Q is left off the chain or a repair changes the net
       from its Q.
     - Serious
     - Scan stitching puts each spare flip-flop into a core_clk chain like
       any register, never at a chain end, and holds its Q net with
       dont_touch. Its clock is on clk and its reset on core_rst_n.
     - make check-scan-shift on the final netlist, which flushes all eight
       chains, the spare flip-flops included; the hold check of sign-off in
       shift mode
   * - E3
     - An input of a spare cell is left floating, which can draw current
       through the cell and leaves its output unknown.
     - Serious
     - The logic inputs are tied low through the tie cell of their cluster,
       and the tie nets are dont_touch from synthesis on.
     - make spare-cells, which fails on a copy with one input disconnected
   * - E4
     - One tie net serves several clusters, so that a cut made for one
       cluster can float the inputs of another, and one tie cell drives a
       long net across the block.
     - Minor
     - Each cluster has a tie cell of its own. The floorplan stage holds the
       tie nets with dont_touch, so the split of tie fan-out cannot rewire
       them.
     - make spare-cells, which checks that each tie net drives only the
       cells of its own cluster
   * - E5
     - Synthesis folds the revision into the read logic of ID as a
       constant, so no metal-only change can set a new revision.
     - Serious
     - The synthesis script holds the nets u_regs.revision[7:0] with
       dont_touch and keeps their tie cells, and the floorplan stage holds
       the nets with dont_touch too.
     - make spare-cells, which checks that each bit is driven by its tie
       cell in the final netlist; the register unit bench and the top-level
       testbench, which read ID as 0x4B545001
   * - E6
     - The clusters in the engine's region take room from its cells, so
       that routing congestion rises or setup slack falls there.
     - Minor
     - None in the places, which the cover sets. The first layout with the
       clusters read +0.12 ns of setup slack at the router's extraction on
       a CORDIC path with a 360 um net, so setup repair after the tree and
       in the ECO now aims at +0.55 ns. Placement repair keeps no margin,
       because on placement parasitics it sized and buffered cells that the
       routed design did not need.
     - The run record Release 1.2 Sign-Off, in which global routing ends
       with one overflowing gcell edge (Metal2, vertical) against 29 in
       release 1.1, and the tightest area, in the engine at
       (417.6, 1281.6) um, is at 97%. Detailed routing ends with no
       violation. Setup slack is +0.825 ns on an SRAM read and +0.861 ns
       on the engine's worst path, and the workload power is 40.59 mW.
       The slack check of sign-off covers both modes at every corner.

7. Metal-Only Change rev2 of Release 1.3
========================================

Release 1.3 is the metal-only change rev2 on release 1.2, which the
Koloa-THP Specification, section 10.6, describes. It can break the block, or
fail to be a change of the metal and via layers alone, in the ways listed in
the table below, with the test or run that covers each. The testbench, model
and RTL named here are the copies that the change's patches give, and the
ECO netlist and layout are those of the change's layout script.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A used spare flip-flop breaks the shift of its chain, because the
       change cuts its scan input or the branch of its Q to the next scan
       input.
     - Serious
     - Only the D input of each used flip-flop leaves its tie net. Its
       clock, reset, SCE, SCD and the branch of Q to the next scan input
       stay, so the chain keeps its order and length.
     - The own scan-shift check (make check-scan-shift) on the ECO netlist,
       which flushes all eight chains with both used flip-flops in place;
       the hold check of sign-off in shift mode on the ECO layout
   * - V2
     - A used spare flip-flop is left with its D on the old tie net, so its
       flag reads 0 whatever the link does.
     - Serious
     - The layout script cuts the tie branch to D and wires D to the o21ai
       of the same cluster. The patched RTL gives the spare instance the
       flag logic on D.
     - +test=drop_flags in the gatesim check on the ECO netlist, which
       requires each flag to be set by its drop; sign-off's equiv and rtl on
       the ECO netlist, which compare the flag register's next state; make
       spare-cells on the ECO layout, which lists the spare cells that rev2
       uses
   * - V3
     - A flag is not cleared by the core reset, so software reads a drop that
       no link fault caused, or a four-state simulation leaves the flag
       unknown.
     - Serious
     - Both flip-flops keep their reset pins on core_rst_n, and the patched
       RTL resets the flags through them. CLR_COUNTS and EST_EN do not act
       on the flags.
     - +test=drop_flags, which reads both flags and ID after a core reset,
       on the patched RTL in the testbench and on the ECO netlist in
       gatesim; sign-off's equiv and rtl on the ECO netlist, which compare
       resets
   * - V4
     - A drop meets the clearing write of its flag in one cycle, and the
       flag ends cleared, so the drop is lost. A flag taken from the
       counter's increment is not set by a drop in the cycle of a
       CLR_COUNTS write, which the counter does not count.
     - Serious
     - The next state is drop OR (flag AND NOT clear), so a drop in the
       cycle of the clearing write leaves the flag set. The flag takes the
       drop pulse itself, so it is set in a CLR_COUNTS cycle and while the
       counter stands at 0xFFFF, and a saturated counter does not set it
       again once cleared.
     - +test=drop_flags on the patched RTL in the testbench and on the ECO
       netlist in gatesim: a drop in the cycle of its clearing write, a
       drop in the cycle of a CLR_COUNTS write, a drop at 0xFFFF with no
       new setting after the clear, a set discarded with EST_EN low, and no
       clear with WSTRB[0] low or by a write of 0
   * - V5
     - A tie net cut for the change changes another cluster, or a cell of
       spare_c47 or spare_c23 that the change does not use, by floating its
       inputs, or a revision wire moves to the wrong cell of its pair.
     - Serious
     - Each cluster has its own tie net (row E4), and the layout script cuts
       only the branches to the pins that it uses. Only revision bits 0 and
       1 move. Bit 1's net moves to rev_hi_1. The base routed another net's
       Metal2 on the only track over rev_lo_0's output, so bit 0's load
       moves to the tie-low net of bit 3, and rev_hi_0 keeps its wire, cut
       at the old load.
     - make spare-cells on the ECO layout, which checks every spare cell
       that rev2 does not use as in release 1.2 and reads revision 0x02;
       +test=drop_flags, which reads ID as 0x4B545002
   * - V6
     - The router moves neighbouring nets or clock trunks, or drops the
       Metal5 and Via4 shapes of an existing net that the change touches,
       when only the change's new branches should be routed.
     - Serious
     - The layout script holds the wiring of every other net, keeps the
       existing wires of each touched net and routes only the new branches
       on Metal1 to Metal4.
     - Sign-off's frozen check against the base, with keep on ports, pins,
       pin order, outline, placement, base layers and clock tree, and layers
       on Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2, whose
       count of rerouted nets is held to twice the nets that the change
       connects
   * - V7
     - A flag flip-flop is clocked outside the AXI window, more than
       0.143 ns from the AXI registers that drive its clear term. The clock
       tree is frozen and no spare cell can move a clock arrival, so no
       metal change can correct it.
     - Serious
     - Both flip-flops were chosen by their clock arrivals in the base
       layout against those AXI registers, before the gate-level plan was
       fixed. spare_c47 arrives 0.042 ns and spare_c23 0.055 ns before
       them at the slow corner, and 0.002 ns after and 0.005 ns before at
       the fast corner.
     - The own clock-skew check (make check-clock-skew) on the ECO layout,
       with the AXI and core pairs that the change adds; the slack check of
       sign-off between the two clocks in both modes
   * - V8
     - A new path from axi_clk into a flag flip-flop misses hold, and no
       spare buffer is near, because the kit has no delay cells and the
       change may add no cell.
     - Serious
     - The clusters are the nearest free ones to the logic that they join.
       Hold repair would take spare buffers (sg13g2_buf_2) or unused
       two-input gates with both inputs joined from nearby clusters. The
       clear term is taken from the write-data bit after its existing hold
       buffers where the base has them (bit 4), and no new path needed
       repair.
     - The hold check of sign-off at the fast corner in both modes on the
       ECO layout; sign-off's frozen check, whose goals allow no cell added
   * - V9
     - equiv fails on the register that a spare flip-flop now holds,
       because the patched RTL gives the flag a register of its own name,
       which the ECO netlist lacks. A spare renamed in the database counts
       in the frozen check as one cell removed and one added.
     - Serious
     - The patched RTL takes the spare instance itself (the same kit cell,
       D from the flag logic, Q to the read path), so equiv and rtl match
       the flag register by the spare's name.
     - Sign-off's equiv of the ECO netlist against the resynthesized
       patched RTL and its rtl against the patched RTL, with every point
       proved
   * - V10
     - The patched copy drifts from the base. A base file changes, and a
       patch applies in part or to other lines, so that rev2 is built from
       a design that is not its base.
     - Serious
     - make applies the patches to a copy of the base and stops with an
       error where a patch does not apply cleanly, rather than building a
       partly patched copy.
     - The patch step of make, which stops with an error when the base
       changes under a patch; sign-off's frozen check, whose start is the base's
       final routed database as make rebuilds it

8. 160 MHz Grade of Release 2.0
===============================

Release 2.0 adds a speed grade of 160 MHz on a new layout, which the
Koloa-THP Specification, section 7.4, describes, and folds the function of
rev2 into the RTL. The grade can break the block in the ways listed in the
table below, with the test or run that covers each. The slacks of release
1.2's layout at 6.25 ns are those of the run record Release 1.2 Layout at
160 MHz. The runs named here run at both core periods, 7.142 ns and
6.25 ns, and all twelve pass at both.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - At 6.25 ns the read data of u_fbb (A_DOUT[21] into
       u_fbb.rd_data[21]) misses setup by 0.067 ns on the layout of release
       1.2. A read captured a cycle later would reach the datapath after
       cycle 2 of the slot, and the latency would grow.
     - Serious
     - No RTL change. The layout is built against 6.25 ns, with synthesis
       and every repair at the 160 MHz constraints and a setup margin of
       0.15 ns, and the SRAM branch leads the registers by 1.0 ns at the
       slow corner in both grades. The Koloa-THP Specification, section
       7.4, derives the read path at 6.25 ns.
     - The slack check of sign-off in the configuration koloa_thp_160, with
       its goal of +0.10 ns at the slow corner in func mode; make
       grade-paths, which gives the worst slack of each group at both
       grades (run record Release 2.0 Sign-Off); the latency assertion in
       every run
   * - F2
     - The rounding and saturation of a rotation word (u_factor.word[1] into
       u_factor.rot1_wr_data[45]) misses by 0.031 ns at 6.25 ns. A register
       stage there would lengthen the ROTATE state, and SET_CYCLES would
       read more than 37,066.
     - Serious
     - No RTL change. The layout closes the path as in F1.
     - As F1; the engine unit bench, and +test=workload at both periods,
       which read 37,066 cycles a set
   * - F3
     - The second cycle of the cancellation step (u_cancel.two_q[1] into
       u_cancel.sum_re_q[18]) misses by 0.023 ns at 6.25 ns. The step from
       v(k) to v(k+1) is fixed at two cycles, and a third would stretch the
       slot past eight cycles.
     - Serious
     - No RTL change. The layout closes the path as in F1.
     - As F1; +test=workload, which measures 8.000 cycles a vector at both
       periods, and the goal bench_cycles_per_vector of both
       configurations; the comparison of every output symbol with the
       model
   * - F4
     - Five CORDIC stage adders keep only +0.056 to +0.083 ns at 6.25 ns on
       the layout of release 1.2, under the room of +0.10 ns. A layout that
       closes F1 to F3 at their cost leaves them under the bar, and a stage
       added to the CORDIC would change its latency of 19 cycles and the
       engine's 37,066 cycles a set.
     - Minor
     - The setup margin of 0.15 ns holds them like every other core path,
       and no stage is added.
     - The goal setup_slack_func_slow_1p08V_125C_ns of koloa_thp_160, at
       least +0.10 ns; make grade-paths, which counts the endpoints of each
       group below +0.10 ns
   * - F5
     - The CMAC ring (sum_re_q into ring_re of CMAC 0) keeps +0.109 ns at
       6.25 ns. Each CMAC forms a product in each of eight consecutive
       cycles of the slot, so a pipeline stage there would need a ninth.
     - Minor
     - As F4.
     - As F4; +test=workload at both periods
   * - F6
     - ifft_ready drives the enables of the output queue directly and keeps
       its budget of 3.2 ns, so it has 6.25 - 3.2 - 0.21 = 2.84 ns inside
       the block against 3.73 ns at 7.142 ns, and +0.200 ns on the layout of
       release 1.2. A register on it would delay the answer to the IFFT's
       ready by a cycle, which the port sees.
     - Minor
     - The input stays unregistered, as the handshake requires, and its
       budget stays in nanoseconds. The setup margin holds its paths as in
       F4.
     - The slack check of sign-off at 6.25 ns, port budgets included;
       +test=backpressure at both periods, with ifft_ready low 45% of the
       time
   * - F7
     - A register moved to fix a path crosses a clock gate, so that it loads
       on the free clock where its group loads under the gate, or the
       reverse, or it crosses a scan boundary into a chain of another
       clock. The slack check passes and a load or a shift changes.
     - Serious
     - None was made. Release 2.0 makes no RTL change for timing, and
       synthesis does not retime. Its RTL differs from that of release 1.2
       only in the register unit and the revision ties.
     - Sign-off's equiv of the final netlist against the RTL and its rtl
       check, which match every register by name; the gate checks of the
       unit benches; make check-scan-shift on the final netlist
   * - F8
     - The core reset waits 16 core cycles for the report side's idle
       answer, 100 ns at 6.25 ns against 114.3 ns at 7.142 ns, with the
       report clock unchanged. The lowest report clock whose answer is in
       place at edge 19 rises from 43.1 to 49.3 MHz, and the floor of the
       forced reset from 23.4 to 26.7 MHz.
     - Minor
     - None needed. At 125 MHz the answer takes
       4 x 8.0 + 3 x 6.25 = 50.75 ns, 8.1 of the 16 cycles. The
       Koloa-THP Specification, section 8.3, gives the bounds of both
       grades, and the Koloa-THP Integration Notes, section 3, give them to
       the chip.
     - The reset monitors of the testbench at 6.25 ns, whose answer check
       runs in every core reset of the runs at a report period of 8.0 ns,
       inside 20.3 ns (+test=reset_min, +test=sweep_axi, +test=sweep_rpt,
       +test=core_phases and drop_flags);
       +test=core_reset at a report period of 50 ns, past the forced-reset
       floor of both grades. The testbench's bound of 23.2 ns is that of
       140 MHz, and no run uses a report period between 20.3 and 23.2 ns,
       where it would expect an answer that the 160 MHz grade does not
       promise.
   * - F9
     - A figure derived from the 140 MHz period stays in place at 160 MHz:
       a max delay of 7.142 ns on the report crossings or the reset ports,
       an AXI period of 14.284 ns, the skew bound of 0.143 ns, or the
       flow's setup margin of 0.55 ns, set for the bar of +0.5 ns at
       140 MHz. The first times the grade too loosely, the last builds the
       block for 175 MHz at a cost in area and power.
     - Serious
     - The constraints are one set. The core period comes from
       ::koloa_core_period, and the AXI period and the max delays follow
       from it. The files of the 160 MHz grade set only that variable,
       which every file clears at its end. The skew check takes 2% of the
       grade's core period, and the flow's setup margin is the bar of
       +0.10 ns and 0.05 ns for extraction. Port budgets and uncertainties
       are the same nanoseconds in both grades.
     - Sign-off's lock check, which holds both limits files to the locked
       copies, which differ only in the two periods; its sdc check, which
       holds the clocks of each configuration to the limits of its grade;
       make check-clock-skew at both grades, 0.125 ns at 160 MHz, and
       check-clock-skew-fails; make grade-paths, whose crossing groups
       read the max delays of the grade
   * - F10
     - Sign-off adds the period of the first clock of the design
       description to every testbench run, and design.json gives
       7.142 ns. A 160 MHz configuration that named it would run its
       testbench, gate-level simulation and workload power at 7.142 ns, so
       its function at 6.25 ns would go untested and its power bar would be
       met by a 140 MHz figure.
     - Serious
     - koloa_thp_160 names design_160.json, with clocks of 6.25, 12.5 and
       8.0 ns and the same files and runs. +test=rpt_reset_symbol keeps its
       report period of 7.05 ns, because its case still arises at 6.25 ns.
     - The bench, gatesim and power checks of koloa_thp_160, which read
       8 cycles a vector and 37,066 cycles a set at 6.25 ns; the design
       check of both configurations in CI
   * - F11
     - The pin stage placed the symbol and IFFT pins from the macro
       channels, so a macro moved for timing would move its pins, and the
       LEF would differ from that of release 1.2, which the chip's slot
       expects.
     - Serious
     - Every signal pin is placed from flow/pin_places.csv, the pins of
       release 1.2's final layout, written once by flow/pin_list.py and
       committed with it (Koloa-THP Specification, section 10.3).
     - The pin stage of the layout flow, which reads every pin back and
       stops where one differs from its row in layer, shape, place or
       status, or where a port has no row; the read-back of the hand-off
       views, which holds each LEF pin to the layer and place of its DEF
       pin, and the pin order check; make check-floorplan, which fails
       where the symbol or IFFT pins no longer face their channels
   * - F12
     - The minimum reset lengths were given in cycles (2 core cycles, 16 AXI
       cycles), while the locked testbench times its minimum-length resets
       in nanoseconds from the 140 MHz periods. At 6.25 ns those runs hold
       2.29 core and 18.3 AXI cycles, so the minimum in cycles is never
       tested at 160 MHz, and times taken from the 160 MHz periods would be
       short at 140 MHz.
     - Serious
     - The minimum lengths are stated in nanoseconds, the same in both
       grades, from the cycle counts at the slower clocks of 140 MHz:
       14.3 ns, 229 ns and 16 ns, and 214.3 ns for the report reset at
       power-up (Koloa-THP Specification, sections 8.4 and 8.5).
     - +test=reset_min, +test=sweep_axi, +test=sweep_rpt and
       +test=core_phases at both periods, which hold each reset for
       14.284, 228.5 or 16 ns, no longer than its minimum, from a random
       start state and in each cycle of an AXI write
   * - F13
     - SYM_DROP and SET_DROP are cleared by writes from AXI-clock registers
       (wr_data, wr_addr, wr_strb and wr_req), so each flag ends paths from
       axi_clk, timed as single-cycle paths of 6.25 ns. In release 1.3 they
       were spare flip-flops chosen by their clock arrival on a frozen
       tree.
     - Serious
     - The flags are bits of sat_flags_q in thp_regs, core registers
       written through the register handshake like the four flags of
       release 1.2, and placed and clocked by the flow like them, within
       the skew bound of 0.125 ns.
     - The slack check of sign-off between the two clocks in both modes at
       both grades. On the layout of release 1.2 at 6.25 ns the paths from
       axi_clk to core_clk keep +1.29 ns of setup, and +0.143 ns of hold
       into sat_flags_q[3] at the fast corner. On the final layout at 6.25 ns
       they keep +1.255 ns of setup and +0.112 ns of hold (make
       grade-paths, run record Release 2.0 Sign-Off).
       make check-clock-skew at both grades; +test=drop_flags at both
       periods; the register unit bench, which fails on 21 faulty copies
       of the flag rules
   * - F14
     - The workload at 160 MHz draws 14% more power at the same energy per
       vector, and a layout built against 6.25 ns spends more on sizing and
       the tree. The first layout so built read 41.48 mW and 47.04 mW, over
       both bars, because its clock tree had leaves of 6.7 registers over
       83 um against 5.9 and 75 um in release 1.2.
     - Serious
     - Each bar is a goal of its own configuration, 41.0 mW in koloa_thp
       and 46.9 mW in koloa_thp_160, judged on the workload of its own
       design description. The placement density went from 0.60 to 0.65,
       which gave a tree of 1,183 buffers and 40.77 mW and 46.20 mW
       (run record Release 1.2 Layout at 160 MHz).
     - The power check and goals of sign-off in both configurations (run
       record Release 2.0 Sign-Off); make unit-power, which gives the
       share of the tree buffers

9. Square Derivative koloa_thp_sq of Release 2.1
================================================

Release 2.1 adds the derivative koloa_thp_sq, which the Koloa-THP
Specification, section 10.7, describes: the RTL of release 2.0 at 140 MHz in
a square die of 1532.64 x 1534.68 um at 61.87% starting utilization, with
the macro column split and the pins on the same edges. Its plan was read
against the released block, its floorplan check, its sign-off configurations
and the sign-off command's rules for included files. That reading found the
five faults in the table below, which were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R26
     - The +0.5 ns setup bar of 140 MHz is lost with the 160 MHz margin.
       The plan set the derivative's goal at +0.10 ns with the flow margin
       of 0.15 ns of the 160 MHz grade. Release 2.0 meets the bar of
       +0.5 ns only through that grade, so the derivative could pass
       sign-off 0.35 ns under the bar.
     - Serious
     - A goal of +0.5 ns at the slow corner in func mode in the
       configuration of the derivative, and a flow margin of 0.55 ns from
       a setting of the product (flow/sq/margins.mk), so that the margin
       and the layout of release 2.0 stay as they are.
     - The goal setup_slack_func_slow_1p08V_125C_ns of koloa_thp_sq.toml
       and the derivative's margin setting; the DEF of release 2.0
       unchanged (make release-2-0-same)
   * - R27
     - The final utilization is over the floorplan check's 70% in the
       square core. The final layouts of releases 1.0 to 2.0 would fill
       69.7% to 70.7% of it, so the check fails, or the die must grow past
       the locked goal.
     - Serious
     - The Koloa-THP Specification, section 10.7, states the derivative's
       final ceiling as 73%, its start with the growth of release 2.0 and
       room for repair. Routability is judged by the congestion map and the
       overflow of the global route. Release 2.0 keeps 70%.
     - The ceiling of 73% in the Specification and in
       flow/sq/floorplan_targets.json; the check's figure of the final
       layout (make PRODUCT=koloa_thp_sq check-final-floorplan); the
       congestion maps of make grt-report in the run record Release 2.1
       Floorplan
   * - R28
     - The outline is derived again by rounding the height to the nearest
       row, which loses a row and lands over 62%, or from a later synthesis,
       which can land over 62% and move the die after the pins and spare
       cells are placed.
     - Serious
     - The core of 1492.32 x 1489.32 um, with the width rounded up to whole
       sites and the height up to whole rows, is frozen from the first run
       (FROZEN_CORE in flow/products/koloa_thp_sq.mk).
     - The frozen core of the derivative, checked by make
       PRODUCT=koloa_thp_sq check-floorplan from the first run on, in CI
   * - R29
     - An included block file holds [files], which cannot be overridden.
       Included files add up and none can override another, so a
       configuration of the derivative that includes the block file and
       names its own layout files cannot be read.
     - Minor
     - [files] moves from signoff/koloa_thp_block.toml into the
       configuration of each product. The derivative gets an extra DRC
       configuration of its own (signoff/koloa_thp_sq_extra_drc.toml).
     - signoff validate, and the lock and design checks of all three
       configurations in CI
   * - R30
     - The views of both products are named koloa_thp, so a chip flow
       given the LEF or Liberty model of the wrong product sees no name
       mismatch. The LEF check against the abstract of release 1.2 fails
       the derivative by construction.
     - Serious
     - The views of the derivative carry the top cell name koloa_thp_sq,
       renamed when they are written, and the read-back checks each
       view's name and size against its own DEF. The LEF check of the
       derivative has a reference of its own, written once from its pin
       list.
     - The read-back of the derivative's views by name and size (make
       PRODUCT=koloa_thp_sq check-views); its own LEF reference (make
       lef-same against tests/cases/checks/koloa_thp_sq_abstract.lef); a
       failing case of each (check-views-fails with the name faults,
       lef-same-fails)

The derivative can break the block, or release 2.0, in the ways listed in
the table below, with the test or run that covers each. The figures of the
first routed layout are those of the run record Release 2.1 Floorplan, and
those of the final layout those of the run record Release 2.1 Sign-Off. The
make targets named here run with PRODUCT=koloa_thp_sq unless the row names
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - A pair stands far from its reader or writer. With five pairs no
       longer in one column, a pair placed away from its units makes a read
       path that the early branch cannot reach in time, or it lengthens the
       branch to that pair, whose smaller lead then leaves the hold into
       the macro to buffers.
     - Serious
     - Each pair stands beside the units that write and read it, and the
       input buffers stand at the west edge opposite the symbol pins. The
       SRAM branch is built from the clock port after the register tree,
       with its lead of 1.0 ns (Koloa-THP Specification, section 10.7). In
       the final layout every macro leads by 0.976 to 1.002 ns, and hold
       buffers take 2.30% of the cell area.
     - make clock-figures, which gives the lead at every macro; the SRAM
       reads group of make grade-paths; make check-hold-area; the slack
       check of sign-off
   * - Q2
     - Congestion where the macro group turns a corner or ends. With the
       estimate pair on the north edge beside the top of the column, global
       route left 52 overflowing gcells in the exploration run and 84 on
       the committed flow, most of them on Metal2, and up to 99% of the
       fillable area in use near the corner between the pair and the
       column.
     - Serious
     - The estimate pair tops the column and the input buffers stand at
       the west edge, which left 2 overflowing gcells and at most 90% of
       the fillable area in use.
     - make grt-report, the global route comparison of the run record
       Release 2.1 Floorplan; the router's violation count and sign-off's
       routing check on the final layout
   * - Q3
     - A floorplan check written for the floorplan of release 2.0. It
       expects the symbol pins opposite the input-buffer channel, one
       column of five pairs, a 1.6:1 die and 70% final, so it either fails
       the square or is loosened for it.
     - Serious
     - The check takes every figure of the floorplan (frozen core, start
       and final ceilings, aspect, macro places, pairs, channels and pin
       rules) from the targets of the product, flow/floorplan_targets.json
       for release 2.0 and flow/sq/floorplan_targets.json for the
       derivative, and no target is looser than the Specification states.
     - make check-floorplan and check-final-floorplan of each product;
       check-floorplan-fails of each product, with an SRAM turned, a pin
       moved along its edge, the estimate pair 20 um north of its listed
       place and logic grown past the starting ceiling; CI runs both
       products
   * - Q4
     - The final utilization is over the check's ceiling. The start is at
       62% and the growth of release 2.0 takes the square core to 70.7%,
       which leaves 2.3 points of the ceiling of 73% for repair at the
       denser placement.
     - Serious
     - None in the check, whose ceiling is not raised. A final layout over
       73% sends the floorplan back to be reworked.
     - make check-final-floorplan in make signoff of the derivative, which
       read 69.61% in the release run
   * - Q5
     - The setup bar of the 140 MHz grade is lost with the 160 MHz margin.
       A derivative built with the margins of release 2.0 (flow/margins.mk)
       or its 160 MHz constraints closes at about +0.15 ns, and a change of
       flow/margins.mk for the derivative would move the layout of release
       2.0.
     - Serious
     - The product names its margins (flow/sq/margins.mk, 0.55 ns) and its
       flow constraints at 140 MHz (constraints/koloa_thp_sq_flow.sdc), as
       in R26.
     - The goal of +0.5 ns in signoff/koloa_thp_sq.toml; make grade-paths,
       which counts the endpoints of each group below +0.5 ns; make
       release-2-0-same
   * - Q6
     - A macro turned by 90 degrees to fit the square lays its Metal4 supply
       pins along the Metal5 straps, which then cross none of them, and
       the macro's supply is left open.
     - Serious
     - No macro is rotated. The upper macro of a pair is R0 and the lower
       MX, so the supply pins stay upright and the straps cross them.
     - make check-floorplan, which allows only those two orientations in a
       pair, and check-floorplan-fails with an SRAM turned; make
       check-place in CI, which fails on an unconnected supply; sign-off's
       grid and IR drop checks
   * - Q7
     - A spare cluster is placed under a macro or outside the core. A grid
       generated for the column of release 2.0, or from a macro list that
       has since changed, puts a cluster under an SRAM, in a halo or a
       back-to-back gap, or past the edge of the square core, and leaves
       standard cells over 200 um from every cluster.
     - Serious
     - flow/sq/spare_grid.py places the clusters from the frozen core and
       the macro list of the derivative, with the halos and gaps, and stops
       where a free place lies over 198 um from every cluster.
     - make spare-grid in CI, which generates the places again from the
       macro list and fails on any difference; make spare-cells, which
       reads 196.8 um at most and 671 of 671 open outputs reachable in the
       final layout
   * - Q8
     - A change of a shared script for the derivative moves the layout of
       release 2.0, which must rebuild byte for byte.
     - Serious
     - The settings of each product stand in flow/products, and a shared
       script takes the figures of the product from them. Where a shared
       change must move the layout of release 2.0, both of its grades are
       signed off again in the release run, and the run record says why.
     - make release-2-0-same in make release-2-1: the final DEF of release
       2.0 against its MD5 (6da5d5f4...) and its LEF against that of
       release 1.2
   * - Q9
     - A view or pin list of one product is handed over for the other. A
       chip flow given the LEF of release 2.0 with the GDS of the
       derivative, or a layout whose pins come from the list of release
       2.0, sees no mismatch of name or pins.
     - Serious
     - The views of the derivative are named koloa_thp_sq* and name the
       cell koloa_thp_sq, and its pins come from its own list
       (flow/sq/pin_places.csv), which the pin stage reads back.
     - make check-views and check-views-fails with the name faults; make
       lef-same against tests/cases/checks/koloa_thp_sq_abstract.lef; the
       read-back of the pin stage
   * - Q10
     - The clock-path slew is over 0.15 ns at the denser leaves. Release
       2.0 reads 0.144 ns at the slow corner, and a denser placement gives
       the leaf buffers more load.
     - Serious
     - The register tree of the derivative aims at 0.13 ns, 0.02 ns under
       the limit (CTS_SLEW_AIM in flow/products/koloa_thp_sq.mk), and the
       layout ECO upsizes the driver of each tree net that ends within 5 ps
       of the limit (Koloa-THP Specification, section 11.4). The final
       layout reads 0.143 ns at the slow corner, at the first buffer behind
       a clock gate, whose net the aim does not cover: the margin left is
       7 ps there.
     - make check-clock-slew at every corner in both modes, and
       check-clock-slew-fails
   * - Q11
     - The workload power is above the bar of 41.0 mW. Release 2.0 keeps
       0.23 mW under it, and a longer SRAM branch, a denser tree or the
       sizing for a margin of 0.55 ns can take the derivative over it.
     - Serious
     - The bar is the goal power_mw of signoff/koloa_thp_sq.toml, judged
       on the workload of the 140 MHz description. The derivative draws
       40.665 mW.
     - The power check and goal of sign-off in koloa_thp_sq; make
       unit-power, which gives the share of the tree

10. Scan Capture and Test Patterns of Release 2.2
=================================================

Release 2.2 makes the scan test of both layouts a signed-off, delivered
item, which the Koloa-THP Specification, sections 9 and 11.5, describes: a
capture mode in every configuration, a STIL protocol with the chains,
stuck-at patterns of both layouts with a gate-level check, and Liberty
models of every mode. Its plan was read against the released block, its
clock arrivals, its constraints and the sign-off command's description of
modes, port limits and crossings. That reading found the five faults in the
table below, which were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R31
     - The locked limits bind the 40 ns clock entry and the 12.0 ns port
       entry to the modes shift and capture. Copied in before a capture
       mode exists, the port entry names a mode that matches nothing, and
       sign-off's sdc check fails it in the early sign-off of every
       configuration, so CI fails on main.
     - Serious
     - The lock copy lands in the same commit as the capture mode and its
       constraints in koloa_thp, koloa_thp_160 and koloa_thp_sq (commit
       d8aa265).
     - Sign-off's lock and sdc checks in make early of all three
       configurations in CI; sign-off's capture timing of the released
       layouts, which reads the new entries in all three
   * - R32
     - With one capture pulse on all three clocks, the report tree reaches
       its registers about 0.5 ns after the edge and the core tree 1.7 to
       1.9 ns after it at the slow corner, so the 34 crossings from rpt_clk
       into core_clk fail hold by up to 0.8 ns. Both released layouts would
       have to change, against a power margin of 0.23 mW at 140 MHz.
     - Serious
     - Two capture procedures: clk and s_axi_aclk pulse together, and
       rpt_clk pulses alone. No crossing between rpt_clk and the other
       clocks launches and captures on one pulse, so the report crossings
       keep their bound and false hold in capture, and the constraints give
       the protocol as the proof beside the exception.
     - Capture timing of the released layouts in sign-off (signoff run
       --only timing with the capture mode), which passes at every corner
       in all three configurations: hold +0.031 ns at the fast corner on
       release 2.0 and +0.055 ns on koloa_thp_sq, setup +5.36 ns at the
       slow corner on release 2.0. No layout changed.
   * - R33
     - A crossing timed with a common pulse assumes that the chip delivers
       the tester clock to rpt_clk and clk at the same moment, which
       nothing bounds, so a chip whose rpt_clk arrives 0.3 ns early fails
       on the tester while sign-off passes.
     - Serious
     - rpt_clk never pulses with the other clocks in capture, as the
       Koloa-THP Integration Notes, section 9.1, require of the tester's
       sequence. The 0.20 ns bound between clk and s_axi_aclk stays in the
       capture uncertainty.
     - The capture constraints and sign-off's capture timing, for the
       bound between clk and s_axi_aclk. make stil holds capture_core to
       rpt_clk low and capture_report to clk and s_axi_aclk low, and passed
       on both layouts. Partial: make stil-fails has no case that pulses
       rpt_clk with clk, and no simulation fails such a protocol by its
       effect, because the gate-level check runs without delays. What the
       chip's clock control does is outside the block's checks.
   * - R34
     - A gate-level check that compares with ordinary inequality passes a
       flop that returns X where the pattern expects 0 or 1, and neither a
       flipped bit nor an injected stuck-at fault can show that.
     - Minor
     - An X or Z at a compared bit is a mismatch (case inequality). A third
       failing case leaves a cell output that feeds a compared flop
       undriven.
     - make patterns and make patterns-fails, with the undriven output
       among its failing cases. On both layouts the undriven case failed
       as it must, with X seen at the flop that the open output feeds
       (u_factor.set_cycles[24] at pattern 2 on koloa_thp), and make
       patterns found no mismatch on the patterns it simulated.
   * - R35
     - With the resets held inactive in every capture, faults on the reset
       pins and reset trees would be classed as held by the test pin states
       and leave the coverage figure, though pulsing a reset port in test
       detects them. The test coverage would be overstated by them.
     - Serious
     - Only ties, a missing path to an observation point, macro pins and
       the constant test_mode and scan_en of capture make a fault
       untestable by structure. A fault blocked only by a pin state that
       the protocol chooses counts as not detected, unless a pattern of
       the reset procedure detects it (Koloa-THP Specification, section
       11.5.2).
     - make atpg, which classes every fault and shows each untestable one
       by a structural trace. On release 2.0 the reset procedure detects
       999 collapsed faults (995 on koloa_thp_sq), 12 faults that reach
       only a reset or clock pin in capture count as not detected, and
       the class held by test_mode or scan_en keeps 18 faults, all behind
       test_mode. make atpg-fails rejects a flop whose reset pin depends
       on more than the reset ports, an unknown cell and a swapped chain
       report.

The reading found the following sound: the 40 ns clock entry against the
shift uncertainties, crossings bounded by set_max_delay counting as bounded
in capture, the rule of held ports with scan_en at 0, 1 and 0 in the three
modes, the latches of the clock gates across the edges of scan_en, unknown
SRAM read data stopping at the wrappers' read registers, each chain staying
within one clock, and core and AXI hold in capture equal to that of func.
Its test time of 1,032 cycles of 40 ns a pattern holds for release 2.0. The
longest chain of koloa_thp_sq, 1,038 flops, gives it 1,039 (Koloa-THP
Specification, section 11.5.1).

The scan test can break the block, or pass a part that fails on the tester,
in the ways listed in the table below, with the test or run that covers
each. The capture timing of the released layouts was measured by sign-off's
timing with the capture mode. The make targets of the test views ran on
both layouts before the release run, with the figures of the run record
Release 2.2 Scan Test. make atpg and make stil ran on the final patterns of
both layouts, and make patterns on the 2,147 final patterns of koloa_thp.
The gate-level check of koloa_thp_sq, the sampled cases of make
patterns-fails and the untestable sample ran on the earlier patterns of the
generator with one flush (2,146 on koloa_thp, 2,021 on koloa_thp_sq). With
the final patterns of koloa_thp, make patterns-fails failed as it must on
five chain-test faults chosen from both flushes, the undriven output and the
flipped bit. make stil-fails, make atpg-fails and make
patterns-untestable-fails ran on koloa_thp. The release run (make
release-2-2) then ran every one of these targets on the final patterns of
both layouts, and each passed, or failed where it must (run record Release
2.2 Sign-Off).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - An exception of the functional constraints is false in capture,
       where every clock comes from one tester clock. The false hold of the
       report crossings holds in func because rpt_clk is asynchronous, but
       with one pulse on all clocks those paths launch and capture together
       and fail hold by up to 0.8 ns while sign-off passes.
     - Serious
     - The capture constraints read the shared exceptions, and each one
       that capture keeps gives its reason in capture beside it. The false
       hold of the report crossings rests on the two procedures. The paths
       between core_clk and axi_clk carry no exception and are timed in
       capture as in func.
     - Capture timing in sign-off (signoff run, modes func, shift and
       capture) in every configuration, and make early in CI. Partial: an
       exception is read, not tested, and a wrong reason shows only on the
       tester, because the gate-level check runs without delays.
   * - T2
     - A crossing whose clocks pulse together in a procedure has its hold
       checked against that pulse. Between rpt_clk and core_clk the trees
       differ by about 1.2 ns at the slow corner, and hold fails. Between
       core_clk and axi_clk the trees are balanced, but a difference in
       arrival at the clock ports in the chip adds to the skew.
     - Serious
     - rpt_clk pulses alone (R32). clk and s_axi_aclk pulse together, and
       the paths between them are timed in capture at every corner with
       0.20 ns for the port arrivals in the uncertainty (R33).
     - Capture hold in sign-off at every corner, +0.031 ns on release 2.0
       and +0.055 ns on koloa_thp_sq at the fast corner; make early in CI.
       Partial for the report crossings, as R33.
   * - T3
     - The enable of a clock gate changes in the capture cycle, as scan_en
       falls, and the gate's latch takes it late, or the generator
       evaluates the gate with the value after the pulse. The gate passes
       a pulse that the pattern did not expect, or stops one that it did,
       and a whole group of registers captures wrongly.
     - Serious
     - scan_en falls at 0 ns, 30 ns before the pulse, while the clock is
       low and the latch is open. Every enable comes from core_clk
       registers of its unit (Koloa-THP Specification, section 11.3), so
       within the capture cycle it changes only after the pulse, while the
       latch holds. The generator evaluates each gate from the loaded
       state, as the latch does.
     - Setup and hold of every gate's enable in sign-off's capture timing;
       make patterns, which simulates every gate with the kit's model of
       sg13g2_slgcp_1 and its latch and found no mismatch on either
       layout, and make patterns-fails, which caught each sampled detected
       fault at the pattern and cell that the generator named.
   * - T4
     - The reset pin of a flop is driven by logic that the capture pulse
       changes, such as the reset controller or a synchronizer, so a reset
       falls in the capture cycle and clears flops in a race with the pulse
       that the generator does not model.
     - Serious
     - test_mode, high in capture, passes each reset port straight to its
       domain past the synchronizers and the controller (Koloa-THP
       Specification, section 8.1), and both capture procedures hold the
       resets high. Only the reset procedure pulses them, with no clock.
     - Sign-off's capture timing, which times any reset path launched by a
       capture edge as a recovery or removal check. The generator stops
       unless the reset pin of every flop is a function of the reset ports
       alone with test_mode high, and make atpg-fails stops it with a flop
       that drives a reset pin. make patterns simulates each procedure in
       the netlist, the reset pattern serially, with no mismatch. Partial:
       the gate-level check runs without delays, so a race between a reset
       and the pulse rests on sign-off's timing alone.
   * - T5
     - The read data of an SRAM is unknown at capture, because the arrays
       hold no known contents and their BIST inputs are tied low. Where it
       reaches a flop other than the wrapper's read register, or the
       generator expects a 0 or 1 from it, the pattern expects a value that
       the tester sees at random.
     - Serious
     - Within one capture the read data reaches only the read registers of
       the wrappers. The generator takes it as unknown, expects X at those
       flops and classes the faults that only it reaches as untestable
       behind a macro output.
     - make patterns with the kit's SRAM models, in which an X at a bit
       expected 0 or 1 is a mismatch (R34), with no mismatch on either
       layout. make atpg classes 958 collapsed faults of release 2.0 as
       behind a macro output (891 on koloa_thp_sq), and the 1,684 faults
       that need a known SRAM output stay not detected. make
       patterns-untestable passed a sampled fault behind a macro output
       through every pattern on both layouts.
   * - T6
     - The STIL lists a chain from its scan output, or takes the order from
       the report of another netlist, so every load puts its bits into the
       wrong flops and every pattern fails on the tester, though the
       generator's view of the chains is right.
     - Serious
     - The protocol is written from the stitching of the final netlist,
       each chain in order from its scan input, and a parser reads it back
       and holds each chain's order to that netlist.
     - make stil, which reads the protocol back chain by chain against the
       stitching traced in the final netlist and the flow's chain report,
       and passed on both layouts. make stil-fails rejected two cells
       swapped, a wrong scan-out port, a swapped chain report and one
       flipped load bit. CI reads back the chains of the placed netlist
       (make stil-placed).
   * - T7
     - The generator's model of a cell, a clock gate, an SRAM or an
       unknown value differs from the kit's models, so a pattern passes in
       the generator and fails in simulation or on the tester.
     - Serious
     - Every pattern is simulated on the final netlist with the kit's cell
       and SRAM models under the STIL protocol, outside the generator. The
       first patterns of each procedure shift serially through the chains,
       and the rest set and read the flop states directly, with the
       procedure simulated in the netlist.
     - make patterns, which applied all 2,147 patterns of koloa_thp, 7 of
       them serially, and compared 14,049,413 bits with no mismatch, and
       the 2,021 one-flush patterns of koloa_thp_sq with none. A serial run
       of all 2,146 one-flush patterns of koloa_thp found no mismatch
       either. make patterns-fails failed on all its cases: sampled
       detected faults, each caught where the generator said, an undriven
       cell output and a flipped expected bit. Partial: only the flushes
       and the first two patterns of each procedure shift serially, and
       the check samples the chain-test credits, it does not replay every
       one.
   * - T8
     - The generator classes a fault untestable by structure, which takes
       it out of the test coverage, but a pattern detects it in
       simulation. The coverage is then overstated by every fault so
       classed.
     - Serious
     - A fault is untestable by structure only in the five kinds of the
       Koloa-THP Specification, section 11.5.2, each shown by a structural
       trace from the fault. A fault that only a pin state of the protocol
       blocks is not among them (R35), and a fault that changes the shift
       is never among them. The generator's first classification counted
       8,708 collapsed scan-enable faults as held by scan_en. That class
       now holds 18 faults, all behind test_mode (run record Release 2.2
       Scan Test).
     - make atpg, which shows every untestable fault by its trace. make
       atpg-unit holds 105 collapsed faults of a hand-made netlist to
       their known classes. make patterns-untestable passed one sampled
       fault of each untestable kind and a redundant one through every
       pattern on both layouts, and make patterns-untestable-fails
       rejected a detected fault relabelled untestable. Partial: six
       sampled faults are simulated, not every one.
   * - T9
     - The Liberty model of one mode is handed over under the name of
       another, such as a capture model as the func model. A chip timed
       with it checks its functional paths at 40 ns, or its test with the
       wrong case values, and passes where the block fails.
     - Serious
     - Each model is written from the constraints of its mode and named
       for it (koloa_thp_shift_slow.lib and koloa_thp_capture_slow.lib
       beside koloa_thp_slow.lib), its library is named for the cell, mode
       and corner (koloa_thp_capture_slow, and koloa_thp_func_slow for the
       func model, which keeps its file name), and the read-back compares
       each with the flat block under the constraints of its own mode.
     - The read-back of every model in make handoff; make
       check-views-fails, in which the capture model copied under the
       shift model's name fails by its library name, and with the library
       renamed as well by its table points. Both passed on both products.
       Partial: the shift and capture models differ by only 0.2 to 0.3 ps
       at their table points, so the library name is the real guard
       against a swap, and the second case rests on the 0.11 ps tolerance
       of the read-back alone.

11. Memory Test of Release 2.3
==============================

Release 2.3 adds a memory built-in self-test of the ten SRAMs, started and
read over AXI4-Lite, which the Koloa-THP Specification, section 6.1,
describes, and rebuilds both layouts on it. Its plan was read against the
released RTL of the symbol input, the estimate writer, the report FIFO and
the wrappers, the floorplan check, the power and wire figures of release
2.1 and the kit's SRAM model. That reading found the four faults in the
table below, which were fixed in the plan.

The runs named in the tables are the top-level testbench runs of the bench
list, the fault-injection unit bench (make unit-mbist and its failing cases,
make unit-mbist-fails), the mutants of the memory test RTL (make
mbist-mutants), the gate-level memory test on each final netlist (make
mbist-gate and its failing cases, make mbist-gate-fails), sign-off in func,
shift and capture, and the sign-off power check. Their figures are given in
the run record Release 2.3 Memory Test. The unit bench and the mutants
were run on the RTL as it stands, and the top-level runs on the RTL before
the read gates went to drive 2, which changed no function. The gate-level
runs and the power checks were first made on layouts of the candidate RTL
and then repeated on the final layouts of commit f1621bf, in their record
runs and own checks and in the release run of commit f1621bf (make
release-2-3, run record Release 2.3 Clock-Path Slew). The layouts of commit
f69868f, whose release run missed the clock-path slew, are given in the run
records Release 2.3 Layouts and Release 2.3 Sign-Off. Each result names its
run, and the method of the scan and gate-level memory tests is given in the
run record Release 2.3 Scan and Memory Tests.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R36
     - With EST_EN at 1 and the writer between sets, a start is accepted
       while beats of the next set are still in the report FIFO's
       synchronizers, and rpt_ready, a rpt_clk register behind a two-flop
       synchronizer, admits about three more beats. The writer pops and
       counts them during the test, the wrapper multiplexers discard their
       writes, and at rpt_last on beat 1023 the set is accepted and
       factorized from March data. COEF_VALID rises with wrong coefficients
       and no flag. A symbol word accepted in the start cycle, and the
       rotation reads of vector 255 after its buffer release, fail the same
       way.
     - Serious
     - A start is accepted only while the block is quiet: the engine idle,
       the writer storing no set (between sets, hunting or discarding) and
       with no set stored for the engine, no symbol in the input buffers,
       and no vector in flight with its coefficient reads, by the sequencer
       and the output credits. While the test runs the symbol input takes
       no word into the buffers and the writer pops no beat, so arrivals
       wait in the port register and the FIFO and are taken after the test,
       by a hunt if one was under way (Koloa-THP Specification, sections
       6.4 and 6.5).
     - +test=axi_reset_symbol,mbist_straddle: a symbol word and a report
       set that straddle the start are stored whole and precoded
       correctly after the test. +test=sweep_axi,mbist_quiet: a start is
       rejected under each quiet condition and with test_mode high. Both
       passed on the RTL at 140 and 160 MHz in sign-off's bench check.
       The mutants that drop the quiet and hold terms of the symbol input
       and the estimate writer are killed by make mbist-mutants, and the
       one that drops set_held_q from the quiet term is equivalent.
       Sign-off's netlist runs of the bench passed all 24 items (the
       twelve runs on the synthesized and on the final netlist, each from
       four power-up states) in the record runs of the final layouts of
       koloa_thp, koloa_thp_160 and koloa_thp_sq.
   * - R37
     - The added cells, about 1,600 and 35,500 um2, raise the start
       utilization to about 53.3% on koloa_thp and 63.3% on koloa_thp_sq,
       over the floorplan check's frozen start ceilings, so CI fails at the
       first landing of the new RTL.
     - Serious
     - The outlines stay. The start ceilings move to the figures of the 2.3
       RTL with the reason written, and the final ceilings of 70% and 73%
       stay (Koloa-THP Specification, section 10.1).
     - The floorplan check of both products in CI and in make signoff. The
       first 2.3 RTL started at 52.87% and 62.87%. The final RTL starts at
       52.66% on koloa_thp and 62.55% on koloa_thp_sq, under the moved
       ceilings of 52.7% and 62.6%, and the final layouts place at 60.67%
       and 70.79%, under 70% and 73%. The final floorplan check passed on
       both layouts in the release run of commit f1621bf.
   * - R38
     - An AND-OR selector in the controller brings 144 read-data bits that
       toggle in func from channels up to 330 um away, about 0.11 mW of
       wire and, with the multiplexers on the functional request path,
       about 0.18 mW, most of the 0.229 mW left under the 41.0 mW bar on
       koloa_thp.
     - Serious
     - Each wrapper ANDs rd_data with its own registered select in 48 kit
       cells sg13g2_and2_2, and the controller ORs the ten gated words, so
       only constant wires leave the channels in func (Koloa-THP
       Specification, section 6.3). Kit cells are used because synthesis
       merged a plain AND into the controller's OR (row M10).
     - The sign-off power check of koloa_thp, koloa_thp_160 and
       koloa_thp_sq against 41.0 and 46.9 mW, and the workload power by
       unit (make unit-power). The final candidate layouts drew 38.705 mW
       (koloa_thp) and 38.443 mW (koloa_thp_sq). Partial: these layouts
       hold 458 and 405 of the 480 read gates. The layout flow, at
       placement for the most part, merged the others into AND-OR cells
       fed by the read registers of two wrappers, the farthest 585 um and
       395 um from its register.
       The final layouts hold all 480 gates, which the layout keeps with
       dont_touch, and drew 38.334 mW (koloa_thp), 43.449 mW
       (koloa_thp_160) and 38.130 mW (koloa_thp_sq) in the record runs of
       the final layouts. The 480 gates show no internal or switching
       power in the workload run of any of the three, only leakage.
   * - R39
     - With the bit mask tied high every write drives all 48 bits, and
       March C- on a solid and a checkerboard background changes the bits
       of a word together. Of six coupling faults between neighbouring bits
       of a word, two are detected. A_MEN and A_REN stuck at 1 change no
       function of the kit's model.
     - Serious
     - A word element after March C- writes each word with the solid,
       checkerboard and complemented patterns and reads it after each write
       (Koloa-THP Specification, section 6.2). A_MEN and A_REN stuck at 1
       are listed as undetectable, not claimed.
     - make unit-mbist: the 120 inversion and idempotent coupling faults
       between neighbouring bits of a word, 12 in each macro, are all
       detected with the expected address and bit, 99 of them first by the
       word element and 21 by element 7 on the checkerboard. A_MEN and
       A_REN stuck at 1 pass in every macro and are listed as undetectable
       (20 cases).

The reading found the following sound: the multiplexers in front of the
request registers, which leave the setup and hold of the macro pins and the
SRAM read path as in release 2.0, a test read reaching rd_data in three
cycles at both grades, the coverage of stuck-at, transition, aliasing and
column coupling faults by March C- on both backgrounds, the resets as in
release 2.2, the scanned selects with SRAM X stopping at rd_data, and the
compare path within 6.25 ns. The last of these did not hold in the layout,
where the select path missed 6.25 ns (row M9).

The memory test can pass a faulty part, break operation or break the scan
test in the ways listed in the table below, with the test or run that
covers each. Rows M8 to M11 were found by the tests of the memory test and
by the first layouts of its RTL, and each changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A fault in the compare (word_q, the expected pattern, the OR of the
       gated words) or in a fail flag holds the result at pass. Every test
       then passes and a part with a faulty memory ships.
     - Serious
     - The test of the test injects faults into the macros and requires a
       fail that names the right macro. At gate level the memory test must
       fail on a copy of each final netlist with an array fault and on one
       with a stuck-at at a macro pin, so a compare or flag stuck at pass
       in the netlist shows as a missed fail. The compare and the flags are
       scan flops and logic, tested by the stuck-at patterns.
     - make unit-mbist-fails, whose copy of thp_mbist with the compare
       forced to pass fails the bench, as it must. make mbist-gate-fails
       on an earlier layout of each product (koloa_thp netlist MD5
       27c2e3f6...): an array fault in u_inbuf0 and in u_fbb, A_DIN[29] of
       u_rot1a tied and A_ADDR[3] of u_est1 tied each failed at the right
       macro. On the final netlists of both products, make
       mbist-gate-fails in the release run of commit f1621bf failed as it
       must on every case, A_WEN of u_fbb tied high among them. The
       stuck-at patterns of the final layouts reach 97.626% (koloa_thp) and
       97.694% (koloa_thp_sq) test coverage, and make patterns found no
       mismatch on either (run record Release 2.3 Clock-Path Slew).
   * - M2
     - A fault in the last macro of the order (u_fbb, macro 9) is missed,
       because BUSY falls, or the select moves, before the last reads of
       that macro have been compared five edges after their request.
     - Serious
     - Each macro ends with a drain of seven cycles. test_select, the macro
       number and BUSY change at edge 7 after the last request and
       read_select_q at edge 8, after the last compare at edge 5
       (Koloa-THP Specification, section 6.3).
     - make unit-mbist: all 40 detectable faults of u_fbb are diagnosed at
       u_fbb, its word coupling faults in the word element, which is the
       last element. make mbist-mutants kills a drain of six cycles and a
       last macro of 8. make mbist-gate-fails fails at u_fbb, address 200,
       bit 33. Partial: no case fails only at the last reads of u_fbb
       (element 12 at address 255).
   * - M3
     - A start arrives in test mode or during scan: a scan load or a
       capture sets the start request while test_mode is high, the test
       runs in capture or in later patterns, and its requests write the
       macros and the wrappers' request registers in a way that the
       patterns do not expect.
     - Serious
     - test_mode high rejects every start and sets REJECTED, so BUSY stays
       as loaded. In shift every flop takes its scan input. A loaded BUSY
       of 1 acts for one capture like any loaded state, and its requests
       reach only the wrappers' request registers.
     - +test=sweep_axi,mbist_quiet, in which a start with test_mode high
       sets REJECTED and leaves BUSY 0, passed on the RTL. make unit-mbist
       repeats the case. make patterns simulated the 2,413 patterns of
       koloa_thp and the 2,202 of koloa_thp_sq on the final netlists with
       no mismatch, in the own checks of the record runs and in the release
       run of commit f1621bf.
   * - M4
     - A clock gate of the memory test in shift and capture: a gate closed
       in shift stops its registers and breaks every chain that holds
       them, and in capture a gate whose enable changes in the capture
       cycle passes or stops a pulse that the pattern did not expect. This
       holds for u_mbist.u_gate and for the ten u_capture_gate of the read
       capture registers.
     - Serious
     - The SCE pin of every gate is on scan_en, so it passes every shift
       pulse. Each enable is formed from the core reset and core_clk
       registers (the start request and BUSY for u_mbist.u_gate, capture_q
       for u_capture_gate), so in capture it changes only after the pulse
       and follows the loaded state (Koloa-THP Specification, sections 6.8
       and 11.3).
     - Sign-off in shift and capture, with the setup and hold of each
       gate's enable and the clock-path slew at its pins; the scan shift
       simulation through every chain; make patterns. On the final
       layouts sign-off passed in shift and capture in the record runs
       and in the release run of commit f1621bf, the scan shift
       simulation passed on both layouts in the release run, and make
       patterns found no mismatch. The own clock-path slew check passed on
       both final layouts in every mode and corner, at 0.144 ns and
       0.147 ns at worst at the slow corner; the gate pins reach 0.144 ns
       and 0.140 ns. The layouts of commit f69868f had 7 and 2 clock pins
       over 0.150 ns at clock buffers (run record Release 2.3 Clock-Path
       Slew).
   * - M5
     - A diagnosis names the wrong macro, address, bit or element: the
       expected pattern, the address or the macro number is one stage off
       from the read that is compared, so a field failure is traced to the
       wrong memory.
     - Serious
     - The address and element of each read travel along the same four
       stages as the read, and the macro number holds until the drain ends
       (Koloa-THP Specification, section 6.3). The test of the test checks
       the macro, address, bit and element of every injected fault.
     - make unit-mbist: 420 faults, 42 in each macro, of which 400 are
       detected with every diagnosis field as the bench's reference run
       gives it, 20 are listed as undetectable and none is missed. make
       unit-mbist-fails fails when every expected macro is shifted by one.
       make mbist-mutants kills a macro number off by one, an address from
       the wrong stage and a bit search in the wrong order. make
       mbist-gate-fails diagnosed its four faults at the right macro,
       address, bit and element on an earlier layout of each product
       (row M1). On the final netlists of both products make
       mbist-gate-fails diagnosed its five faults at the expected macro,
       address, bit and element in the release run of commit f1621bf.
   * - M6
     - A read select, or test_on, left high in func: the wrapper's read
       data toggles into the controller's OR in every functional read and
       takes power from the 0.229 mW margin, and test_on high takes the
       wrappers off their functional requesters altogether.
     - Serious
     - test_on and test_select are controller registers, reset to 0 and
       cleared with BUSY at the end of the test, and every signal that the
       controller drives to the wrappers is 0 while it is idle. read_select_q is a wrapper
       register reset to 0 that follows test_select (Koloa-THP
       Specification, section 6.3).
     - make unit-mbist, which fails on a select high while the test is
       idle. +test=sweep_rpt,mbist_good (the block runs again after a
       test) and +test=sweep_axi,mbist_quiet (the block runs again after
       a core reset during a test) passed on the RTL. make mbist-mutants kills a read gate
       whose select is tied high. In the record runs of the final layouts
       the 480 read gates show no internal or switching power in the
       workload run (sign-off's power instances, all three
       configurations), and the wrappers draw 5.09 mW on koloa_thp and
       4.81 mW on koloa_thp_sq against 6.97 and 6.93 mW in releases 2.0
       and 2.1 (make unit-power).
   * - M7
     - A memory-test run draws more power, or a larger static IR drop,
       than func. The grid and the chip's supply were sized for func, so
       the test fails or upsets the chip in the field. Every wrapper loads
       the test address and pattern in every cycle, though only the
       selected macro is accessed.
     - Serious
     - The test accesses one macro in each cycle, and the controller is
       gated off in func. The power and static IR drop of a memory-test
       run are stated beside those of the workload run, on both layouts.
     - The power of a memory-test run on both final layouts (make
       power-mbist, the test of u_rot0a at 140 MHz with sign-off's typical
       parasitics): 19.90 mW on koloa_thp and 19.39 mW on koloa_thp_sq,
       against 38.334 and 38.130 mW for the workload in the record runs.
       The same run's static IR drop (make power-mbist, every strap of the
       supply pins a source) is 0.435 mV on VDD and 0.426 mV on VSS of
       koloa_thp and 0.632 and 0.460 mV of koloa_thp_sq, against 0.636
       and 0.792 mV for the workload in sign-off's IR check. Both drops are
       static; the memory-test drop comes from the project's own analysis
       and not from sign-off.
   * - M8
     - A_WEN stuck at 1 on any macro passes the test. In a test read
       data_q held the pattern that the read expects, so the kit's model
       turned the read into a write of that pattern with write-through,
       and the macro stored and returned exactly the expected word. In
       func the same fault corrupts the memory on every read.
     - Serious
     - A read drives the complement of its expected word on the data pins,
       and the controller keeps the expected value in a register of its
       own for the compare (Koloa-THP Specification, sections 6.3 and
       6.9).
     - make unit-mbist: A_WEN stuck at 1 fails in all ten macros at
       element 1, address 0, bit 0 (u_fbb: MBIST_STATUS 0x0200000A,
       MBIST_DIAG 0x81090000). Before the fix the same ten cases passed.
       At gate level, make mbist-gate-fails ties A_WEN of u_fbb high, and
       on the final netlists of both products the test failed at u_fbb,
       address 0, bit 0, element 1 (FAIL_MACRO 0x200) in the release run
       of commit f1621bf.
   * - M9
     - The path from test_select in the controller through a channel, the
       read gates and the OR to word_q missed 6.25 ns by 0.615 ns at
       global route in the first koloa_thp layout of the release 2.3 RTL,
       so the 160 MHz grade fails setup.
     - Serious
     - Each wrapper registers its select in read_select_q, so the compare
       path starts in the channel. The drain of seven cycles covers the
       added cycle, and the test time is unchanged (Koloa-THP
       Specification, section 6.3).
     - The global route of koloa_thp at 6.25 ns then gave +0.276 ns at
       worst, on the SRAM reads. The unit bench and the top-level runs
       count 97,350 cycles with BUSY high on the changed RTL.
       The final layout of koloa_thp_160 closes setup at +0.173 ns, on a
       CORDIC stage of the engine, in its record run.
   * - M10
     - Synthesis merged the wrappers' AND gating into the controller's OR
       and placed the merged cells (a22oi) up to 290 um from the capture
       registers, on rd_data nets that toggle with every functional read.
       That is the loss that row R38 rules out.
     - Serious
     - The 48 gates of each wrapper are instantiated kit cells, kept
       through synthesis, in drive 2 because the layout's repair does not
       resize a kept cell (Koloa-THP Specification, section 6.3).
     - The synthesized netlists hold all 480 gates. make mbist-mutants
       kills a gate with its select tied high. Partial: the layout flow of
       the final candidate layouts merged 22 of them on koloa_thp and 75
       on koloa_thp_sq (row R38). The final layouts hold the gates with
       dont_touch, and both final netlists contain all 480, but no check
       counts them.
   * - M11
     - The clock trees of the rebuilt layouts varied by up to 0.8 mW from
       one layout to the next, more than the 0.06 to 0.3 mW left under the
       bars, so a layout could pass or fail the power bar by its tree
       alone. The first koloa_thp_sq layout drew 41.294 mW, and the
       koloa_thp layout with the kit read gates 41.728 mW, both over
       41.0 mW. The 480 read capture registers drew 2.8 mW, almost all at
       their clock pins, though at most half of them read in a cycle.
     - Serious
     - Each read capture register is clocked through a clock gate of its
       own, u_capture_gate, enabled by capture_q, which saves about 2.3 mW
       (Koloa-THP Specification, section 6.3).
     - The sign-off power check of the final candidate layouts: 38.705 mW
       on koloa_thp and 38.443 mW on koloa_thp_sq. make mbist-mutants
       kills, with the wrapper bench, a gate enabled by read_q instead of
       capture_q. The final layouts drew 38.334 mW (koloa_thp), 43.449 mW
       (koloa_thp_160) and 38.130 mW (koloa_thp_sq) in their record runs,
       2.7 mW, 3.5 mW and 2.9 mW under the bars.
