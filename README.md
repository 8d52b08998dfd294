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

The picture shows the final routed block of the run record Release 1.0
Final Sign-Off in runs/: the SRAM column on the east edge in facing pairs, the
datapath and engine in the west band, the symbol and IFFT pins on the west
edge and the AXI4-Lite and report pins on the north edge.

## Release 1.0

Release 1.0 is the block at commit f905730, and it is signed off.
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit
rebuilt the block from RTL to GDS, ended SIGNOFF PASS with all 30 checks
that apply, the record included, and passed every own check of the
project. The hand-off step within it read the views back without a failure
(run record Release 1.0 Final Sign-Off). Every figure in this README comes from that run unless
its row names another. The RTL is frozen at commit d2e3090, and the outline
fixed at the freeze is a die of 1320.96 x 2113.02 um with a core of
1280.64 x 2067.66 um.

The table gives the targets against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV | 7.142 ns (140 MHz) | +0.508 ns slack (func, slow corner) | Release 1.0 Final Sign-Off |
| Hold at the fast corner | 0 ns slack | +0.054 ns (func and shift) | Release 1.0 Final Sign-Off |
| Throughput | 8 cycles a vector | 8.000 cycles a vector | testbench run `test=workload` |
| Latency, input-buffer read to output queue | 16 cycles | 14 cycles by the schedule (Specification, section 4), the bound of 16 asserted in every run | testbench, all runs |
| Engine time for one set of 64 subbands | stated by the design | 37,066 core cycles | testbench `SET_CYCLES` |
| Logic cells (buffers and ties aside) | ceiling 62,000 (estimate about 31,000) | 38,682 | Release 1.0 Final Sign-Off; by unit in Specification, section 13 |
| Die area | at most 2,791,300 um2 | 2,791,215 um2 | Release 1.0 Final Sign-Off |
| Die aspect and starting utilization | 1.6:1, 52% | 1.5996:1, 51.98% | Release 1.0 Final Sign-Off, `make check-final-floorplan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | Release 1.0 Final Sign-Off |
| Static IR drop per rail | 3% | 0.78 mV (0.065%) | Release 1.0 Final Sign-Off |
| Hold buffers | under 8% of cell area | 2.02% | Release 1.0 Final Sign-Off, `make check-hold-area` |
| Clock-path slew at every tree pin | 0.15 ns, every corner and mode | 0.144 ns slow, 0.100 ns typical, 0.074 ns fast | Release 1.0 Final Sign-Off, `make check-clock-slew` |
| Skew of AXI against core registers that meet | 0.143 ns | -0.053 to 0.054 ns slow, -0.006 to 0.047 ns fast | Release 1.0 Final Sign-Off, `make check-clock-skew` |
| Outputs known after reset, scan_out included | every output | 21 of 21 ports on the final netlist | Release 1.0 Final Sign-Off, `make check-reset-known` |
| Workload power at typical | stated by the design | 57.0 mW, engine 17.9 mW (Specification, section 11.3) | Release 1.0 Final Sign-Off, `make unit-power` |
| Cells outside the approved list | none | none | Release 1.0 Final Sign-Off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every own check passing | Release 1.0 Final Sign-Off |

ROT_MACS is kept at 2. At 1 the block would save 3,349 logic cells but take
16 cycles a vector and about 22 cycles of latency, which misses both the
throughput goal and the latency bound (run record First Synthesis of the
RTL and the Design Review, section 3).

## Hand-off views

`make handoff` writes the views to build/flow/results and reads them back:
the GDS, the LEF abstract, a Liberty timing model and a SPEF for each of the
slow, typical and fast corners, the final netlist and DEF, the SDC of each
mode at each corner with every budget written out in numbers, the pin order
and the cell-list script. The Koloa-THP Integration Notes, sections 6 to 9,
list their files, corners and writers, the port budgets, the tolerance of
the models, the read-back, the metal fill that the chip must add and the
scan test protocol.

## Open items

These stay open, each written down in the specification, the integration
notes or the run records:

- Metal fill and the kit's density rules were not run, because the block is
  handed over without fill (Integration Notes, section 8). The kit's extra
  DRC rules were left out as at a release of a block over 10,000 cells, and
  the kit's stricter antenna deck, which is not part of sign-off, was not
  run.
- The factorization engine has no clock gate and the estimate writer gates
  only its data registers, while the plan gates both when idle. The RTL is
  frozen for this release. The engine takes 31.4% of the workload power, at
  a duty cycle of 83% in the workload (Specification, section 11.3).
- The block holds 38,682 logic cells against the early estimate of 31,000,
  under the 62,000 ceiling. The engine is 9,000 cells over its estimate,
  with about half of its cells in its unrolled CORDIC pipeline, and takes
  37,066 cycles a set, so a new set can become active at most once every
  18.1 OFDM symbol periods.
- The hand-off views were read back against the flat block but not used at a
  chip level. The models hold the func mode only and carry no on-chip
  variation (Integration Notes, section 7). Their tolerance against the flat
  block is derived at their own table points only. Between table points and
  under a driver outside, where each port net is lumped on the model pin, the
  difference is reported but not bounded: up to 28 ps at the inputs with the
  longest port nets, optimistic for hold there. The late clock-to-output arcs
  lie up to 2.6 ps above the flat block at every table point, for a cause
  inside the model writer that was not found.
- Capture at the functional period with scan_en low is not constrained as a
  mode of its own, and no test patterns were generated.
- A report reset that comes while the rpt_last of a set is still in the
  report FIFO cuts that set (Interface Specification, section 6.3). The rule
  is read from the RTL, and no testbench run makes that case.
- With the 12-bit estimate and coefficient formats, the model receiver
  starts to lose indices at a channel condition number of about 14, while
  condition 12 and below are recovered (Specification, section 2.4).
- At power-up the report reset must stay low until 30 core cycles after the
  core reset falls (Integration Notes, section 3). The reset check covers
  the three resets asserted together at power-up.
- Eleven mutants over two draws (seeds 1 and 2) survive (run record Mutant
  Survivors). Each was argued to change no output under legal inputs, but
  none was proved.

## Building and checking

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check of the block), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and the synthesis,
layout, simulation and equivalence tools named in Koloa-THP Flow Tools
(tools/), with the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, testbench, coverage and mutant checks, the unit benches, the cell list test, and the flow through global placement with its placement, floorplan, equivalence and early sign-off checks; .ci/run runs these targets one by one and adds the scan shift and reset checks of the placed netlist |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make final` | clock tree, routing, fill and GDS from the placed design |
| `make signoff` | everything from a clean checkout to GDS, a whole sign-off run and the project's own checks |
| `make handoff` | the hand-off views and their read-back: GDS, LEF, Liberty and SPEF for each corner, netlist, DEF, SDC for each mode and corner, pin order |
| `make own-checks-fails` | the negative cases of the own checks, each on a broken copy of its input, the hand-off views included |
| `make unit-cells`, `make unit-power`, `make closure-paths` | cells and registers by unit, workload power by unit, and the five worst paths of each class after a whole sign-off run |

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
