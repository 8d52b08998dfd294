..
   -----------------------------------------------------------------------------
   17_clock_gating.rst    Clock gating of the engine and its clock tree
   -----------------------------------------------------------------------------

==================================
Run 17: Clock Gating of the Engine
==================================

1. Change
=========

Release 1.0 took 57.0 mW in the workload, and the engine's 3,112 registers
were clocked in every cycle (review finding C6). Commit 8d45a77 gates 2,994 of
them with 77 gates and the estimate writer's control registers with one
more, as the Koloa-THP Specification, section 11.3, states. The engine unit
bench still matches the model bit for bit and reports 37,066 cycles a set;
its new gate checks compare every gate's openings, cycle by cycle, with a
schedule that the bench derives from the issue of operations and the ports,
and fail on 13 broken copies of the engine and 3 of the estimate writer.
Sign-off's testbench, coverage and mutant checks passed on the gated RTL
before any layout, and equivalence of the placed netlist with the RTL was
proved.

2. Layouts
==========

Each layout below was built from the same gated RTL through the ECO. The
second was read by sign-off with --only power, slack, clocks and electrical.
The third was read that way and then by a whole run, which failed as
section 3 says and gave its power. The last is the whole run with --record
that renewed runs/signoff.csv.

=============================== ========= ========= ========= ========== ==========
Layout                          Power     Setup     Hold      Core tree  Hold
                                                              buffers    buffers
=============================== ========= ========= ========= ========== ==========
release 1.0 (run 16)            57.02 mW  +0.508 ns +0.054 ns 965        1,259
gated, release flow             40.48 mW  +0.652 ns -0.002 ns 1,204      1,266
gated, reset-port hold repaired 40.33 mW  +0.765 ns +0.040 ns 1,204      not read
gated, tree changes             40.18 mW  +0.658 ns +0.029 ns 1,126      966
=============================== ========= ========= ========= ========== ==========

The core tree buffers are those that the tree builder reports for the core
clock, and the hold buffers those after the repair at the tree stage, both
from the tree stage's log. The power and slacks are sign-off's.

The first gated layout missed hold by 2 ps in shift mode at the fast corner,
from s_axi_aresetn to the first stage of its reset synchronizer. The
functional constraints exempt that path as asynchronous, so the layout flow
never repaired it, while shift mode times the reset ports as inputs of their
clocks. The gated tree moved the AXI root, and the margin that release 1.0
had there by chance was gone. Commit 3bf9c47 lifts the exemption for hold in the
layout constraints only, and the next layout held +0.040 ns.

The tree of release 1.0 was read before the tree was changed. It has 1,070
buffers for 6,546 registers and 10 macros, not 2,140: the clock slew check
lists each buffer with its two pins. The kit's fanout limit of 8 needs at
least 819 leaves, and the tree had 849. About twenty tree-builder settings
were tried on the release 1.0 placement (cluster diameter, buffer lists,
buffer distance, capacitance derate, skew bound, delay cell size); none gave
fewer buffers, and a skew bound of 50 ps added about 330. Clustering the SRAM
branch by mirrored pair took it from 27 buffers to 11. Commit 79c369e holds the
tree to buffers, clusters the SRAM branch by pair and moves each clock gate
to the middle of its registers before the tree is built. On the gated layout
it took the core tree from 1,204 to 1,126 buffers, the mean register arrival
from 2.10 to 1.96 ns and the hold buffers at the tree stage from 1,266 to
966.

3. Faults found on the way
==========================

* The whole sign-off run of the second layout failed its rtl check, which
  stopped on a memory cell. The CORDIC stage arrays, now written on one
  gated clock a stage, were read as a memory with write ports on 17 clocks.
  Commit a848358 makes them packed arrays, and the rtl check passes. Its note
  says that 10 of 21,987 compare points rest on 20,000 random cycles and
  not on a proof (u_factor.u_cordic.x[0][0], x[0][1] and eight more guard
  bits of the stage registers).
* The same run failed the floorplan check: the gated cells take 2.4% less
  area, so the starting utilization in the frozen outline fell to 51.4%.
  Commit a17b568 holds the core to the frozen one and the utilization to at
  most 52% once the outline is frozen, and check-floorplan-fails now also
  rejects a floorplan grown to 54%.

4. Not done
===========

No placement step groups each gate's registers. The registers of one CORDIC
stage lie up to 508 um from their gate, so each stage's branch needs its own
upper levels. Grouping them could save tree buffers, but it was not tried.
