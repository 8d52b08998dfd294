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

The picture shows the routed block (run 10 of runs/): the SRAM column on the
east edge in facing pairs, the datapath and engine in the west band, the
symbol and IFFT pins on the west edge and the AXI4-Lite and report pins on
the north edge.

## Status

The block is signed off at the targets of its specification. `make signoff`
from a clean checkout of commit 3c44678 rebuilt it to GDS, the whole
sign-off run ended SIGNOFF PASS and every own check of the project passed
(run 10 in runs/). The RTL is frozen at commit d2e3090, so a later RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The outline fixed at the freeze is a die of 1320.96 x 2113.02 um
(2,791,215 um2) with a core of 1280.64 x 2067.66 um.

Still open, and written down in the specification or the run records:

- Metal fill, the density rules, the kit's extra DRC rules and the kit's
  stricter antenna deck were not run.
- The block holds 38,682 logic cells against the planned 31,000 (under the
  62,000 ceiling). The factorization engine takes about twice its planned
  share and 37,066 cycles a set, so a new set can become active at most
  once every 18 OFDM symbols.
- With the 12-bit estimate and coefficient formats, channels with a
  condition number of about 17 lose indices at the model receiver, while
  condition 10 is recovered with margin.
- At power-up the report reset must stay low until 30 core cycles after the
  core reset falls (Integration Notes, section 3).
- Eleven mutants over two draws (seeds 1 and 2) survive. Each was argued
  to change no output under legal inputs, but none was proved.

The table gives the targets against the measured results of commit 3c44678,
with the run of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV | 7.142 ns (140 MHz) | +0.719 ns slack (func, slow corner) | run 10, `make signoff` |
| Hold at the fast corner | 0 ns slack | +0.080 ns (shift), +0.086 ns (func) | run 10, `make signoff` |
| Throughput | 8 cycles a vector | 8.000 cycles a vector | testbench run `test=workload` |
| Latency, input-buffer read to output queue | 16 cycles | 14 cycles (RTL assertion in every run) | testbench, all runs |
| Engine time for one set of 64 subbands | stated by the design | 37,066 core cycles | testbench `SET_CYCLES` |
| Logic cells (buffers and ties aside) | about 31,000, ceiling 62,000 | 38,682 | run 10 (38,848 at the first synthesis, run 01) |
| Die aspect and starting utilization | 1.6:1, 52% | 1.600:1, 51.98% | run 10, `make check-floorplan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | run 10 |
| Static IR drop per rail | 3% | 0.77 mV (0.064%) | run 10, `make signoff` |
| Hold buffers | under 8% of cell area | 2.26% | run 10, `make signoff` |
| Cells outside the approved list | none | none | run 10, `make signoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and every own check | run 10, `make signoff` |

ROT_MACS is kept at 2. At 1 the block would save 3,349 logic cells but take
16 cycles a vector and about 22 cycles of latency, which misses both the
throughput goal and the latency bound (run 01 and the design review).

## Building and checking

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check of the block), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and the synthesis,
layout, simulation and equivalence tools listed in tools/README.rst, with
the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench, coverage and mutant checks, the unit benches, the cell list test, and the flow through global placement with its placement, floorplan, equivalence and early sign-off checks (about 6 minutes); .ci/run runs its targets one by one |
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
