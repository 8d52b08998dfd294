# Koloa-THP

Koloa-THP is the four-stream Tomlinson-Harashima precoder of a line-of-sight
MIMO backhaul transmitter. It is one flat block, `koloa_thp`, on IHP SG13G2
with a 140 MHz core clock, ten 256x48 single-port SRAMs and a restricted cell
list. For every subcarrier it maps four 4096-QAM indices to constellation
points, cancels the interference of earlier streams modulo the constellation
span, rotates the result with two complex multiply-accumulates and sends one
128-bit vector to the IFFT. A CORDIC factorization engine turns each set of
64 channel estimates from the return link into the rotation and feedback
coefficients, which swap in at an OFDM symbol boundary.

![Routed layout of koloa_thp](runs/routed.png)

The picture shows the routed block of the run record Sign-Off on the
Approved Liberty in runs/: the SRAM column on the
east edge in facing pairs, the datapath and engine in the west band, the
symbol and IFFT pins on the west edge and the AXI4-Lite and report pins on
the north edge.

## Status

The block is signed off at the targets of its specification. `make signoff`
from a clean checkout of commit 67df79e rebuilt it to GDS and every own
check of the project passed. Its sign-off run passed every check but the
comparison with the recorded figures, because that commit moved sign-off
timing onto the approved Liberty copies. A second whole run on the same
layout with `--record` renewed runs/signoff.csv, and a third whole run
then ended SIGNOFF PASS with all 30 checks, the record included (run record
Sign-Off on the Approved Liberty in runs/). The RTL is frozen at
commit d2e3090, so a later RTL change needs a reason from a report, a review
or a failing test, named in its commit. The outline fixed at the freeze is a
die of 1320.96 x 2113.02 um (2,791,215 um2) with a core of
1280.64 x 2067.66 um.

Still open, and written down in the specification or the run records:

- Metal fill and the density rules were not run, because no target asks
  for them and the sign-off configuration leaves density out. The kit's
  extra DRC rules were left out as at a release of a block over 10,000
  cells, and the kit's stricter antenna deck, which is not part of
  sign-off, was not run.
- The hand-off Liberty and LEF views were written but not used at a higher
  level. The own reset check covers the three resets asserted together at
  power-up, and the own layout checks ran on the final layout only, not on
  the database after the clock tree.
- The block holds 38,682 logic cells against the planned 31,000 (under the
  62,000 ceiling). The factorization engine takes about twice its planned
  share and 37,066 cycles a set, so a new set can become active at most
  once every 18.1 OFDM symbol periods.
- With the 12-bit estimate and coefficient formats, the model receiver
  starts to lose indices at a channel condition number of about 14, while
  condition 12 and below are recovered (Specification, section 2.4).
- At power-up the report reset must stay low until 30 core cycles after the
  core reset falls (Integration Notes, section 3).
- Eleven mutants over two draws (seeds 1 and 2) survive (run record Mutant
  Survivors). Each was argued to change no output under legal inputs, but
  none was proved.

The table gives the targets against the measured results of commit 67df79e,
with the run record or testbench run of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV | 7.142 ns (140 MHz) | +0.533 ns slack (func, slow corner) | Sign-Off on the Approved Liberty |
| Hold at the fast corner | 0 ns slack | +0.065 ns (func and shift) | Sign-Off on the Approved Liberty |
| Throughput | 8 cycles a vector | 8.000 cycles a vector | testbench run `test=workload` |
| Latency, input-buffer read to output queue | 16 cycles | 14 cycles by the schedule (Specification, section 4), the bound of 16 asserted in every run | testbench, all runs |
| Engine time for one set of 64 subbands | stated by the design | 37,066 core cycles | testbench `SET_CYCLES` |
| Logic cells (buffers and ties aside) | about 31,000, ceiling 62,000 | 38,682 | Sign-Off on the Approved Liberty (38,848 in First Synthesis of the RTL) |
| Die aspect and starting utilization | 1.6:1, 52% | 1.5996:1, 51.98% | Sign-Off on the Approved Liberty, `make check-floorplan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | Sign-Off on the Approved Liberty |
| Static IR drop per rail | 3% | 0.79 mV (0.065%) | Sign-Off on the Approved Liberty |
| Hold buffers | under 8% of cell area | 2.26% | Sign-Off on the Approved Liberty |
| Cells outside the approved list | none | none | Sign-Off on the Approved Liberty |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every own check passing | Sign-Off on the Approved Liberty |

ROT_MACS is kept at 2. At 1 the block would save 3,349 logic cells but take
16 cycles a vector and about 22 cycles of latency, which misses both the
throughput goal and the latency bound (run record First Synthesis of the
RTL and the Design Review, section 3).

## Building and checking

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check of the block), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and the synthesis,
layout, simulation and equivalence tools named in Koloa-THP Flow Tools
(tools/), with the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench, coverage and mutant checks, the unit benches, the cell list test, and the flow through global placement with its placement, floorplan, equivalence and early sign-off checks; .ci/run runs its targets one by one |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make final` | clock tree, routing, fill and GDS from the placed design |
| `make signoff` | everything from a clean checkout to GDS, a whole sign-off run and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |

Build results go to build/, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, listed in rtl/files.f |
| tb/, tests/ | the top-level testbench, its case generator and cases, and the unit benches |
| model/ | the bit-accurate reference model and the model receiver |
| constraints/ | SDC files of the modes func and shift |
| flow/, scripts/ | layout scripts, the approved cell list script and the project's own checks |
| tools/ | the synthesis script, the make include of the tools and their versions |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
