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

![Routed layout of koloa_thp, release 1.3](runs/routed_rev2.png)

The picture shows the final routed block of release 1.3 (run record Release
1.3 Sign-Off in runs/): the SRAM column on the east edge in facing pairs,
the datapath and engine in the west band, the symbol and IFFT pins on the
west edge and the AXI4-Lite and report pins on the north edge. The rings
mark the 51 spare clusters (white, and cyan for the four that belong to
control units) and the revision ties (orange). The two clusters that rev2
uses, spare_c47 and spare_c23, and the revision ties have a black ring
twice as large. runs/routed.png is the same picture of release 1.2.

## Release 1.3

Release 1.3 is the metal-only change rev2 on the base of release 1.2, at
commit 0b91d75, and it is signed off. `make signoff SIGNOFF_ARGS=--release`
from a clean checkout of that commit rebuilt the base from RTL to GDS, ended
SIGNOFF PASS for the base's configuration with its record check and passed
every own check on the base, then applied rev2 and ended SIGNOFF PASS for
the configuration koloa_thp_rev2 with every own check passing on the rev2
layout (run record Release 1.3 Sign-Off). Every figure of this section
comes from that run unless its row names another.

rev2 adds two sticky flags to SAT_FLAGS, SYM_DROP (bit 4) and SET_DROP
(bit 5), each set by the drop pulse that SYMS_DROPPED or SETS_DROPPED
counts and cleared by a write of 1, and sets the revision to 0x02, so ID
reads 0x4B545002 (Interface Specification, sections 4.1 and 4.2;
Specification, section 10.6). Every other register, port, cycle schedule
and workload figure is that of release 1.2. The change is made in Metal1 to
Metal4 and Via1 to Via3 only, with cells that the base already places: the
spare and-gate, two inverters, o21ai, a21oi and flip-flop of the clusters
spare_c47 and spare_c23 (12 cells, eco/rev2/used_spares.txt) and the
revision ties of bits 1 and 3. The base's RTL, testbench, constraints and
flow are not edited. The change stands in eco/rev2/ as patches of the RTL
and the testbench, which make applies to a copy, and as a layout script on
the base's routed database that routes only the new branches while every
other net's wiring is held (eco/rev2/README.rst). Release 1.2 is the base
and builds from the same commit: `make signoff` builds it first.

The table gives the targets of the change against the measured results.

| Target | Specification | rev2 (release 1.3) | Release 1.2 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS for base and rev2 | SIGNOFF PASS for both, every own check passing on both layouts | SIGNOFF PASS |
| Frozen against the base | ports, pins, pin order, outline, placement, base layers, clock tree kept; Metal5, Via4 and the top layers unchanged | every item passes, 0 changes in each | |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | |
| Nets rerouted | at most twice the 26 nets whose pins the change alters (52) | 25, no clock net | |
| Core clock, setup at slow corner with 5% OCV | at least +0.5 ns | +0.825 ns | +0.825 ns |
| Hold at the fast corner, func and shift | 0 ns slack, spare buffers only | +0.023 ns; flag inputs +0.20 and +0.09 ns, no hold repair needed | +0.022 ns |
| Skew of AXI against core registers that meet | 0.143 ns | 1,407 pairs (18 added by rev2), -0.071 to 0.053 ns slow, -0.029 to 0.041 ns fast (`make rev2-own-checks`) | 1,389 pairs |
| Workload power at typical | at most 41.0 mW | 40.595 mW | 40.595 mW |
| Throughput, engine time | 8 cycles a vector, 37,066 cycles a set | 8, 37,066 (rev2 testbench) | 8, 37,066 |
| Static IR drop, hold buffers, clock-path slew | 3%, under 8%, 0.15 ns | 0.599 mV, 2.46%, 0.141 / 0.109 / 0.090 ns | same |
| Scan | eight chains shift with the used flip-flops in place | 2,126 edges shifted through 8 chains, none failed | same chains |
| Outputs known after reset | every output | 21 of 21 | 21 of 21 |
| Equivalence | every point proved | equiv against the resynthesized patched RTL and rtl against the patched RTL, every point proved | |
| DRC and LVS | clean | clean; the kit's extra rules on the rev2 layout: 862 rules, 0 markers (run of its own, `signoff/koloa_thp_rev2_extra_drc.toml`, 2,032 s beside other runs) | clean |
| Spare cells | used spares listed, every other spare unchanged, revision 0x02 | 12 used, 51 clusters otherwise tied and open, revision 0x02 (`make spare-cells` on the rev2 layout) | 0x01 |
| Hand-off views | views of release 1.3, LEF equal to release 1.2's | written and read back, LEF equal PIN by PIN (`make rev2-handoff`) | |

## Release 1.2

Release 1.2 is the block at commit 1cfc74d, and it is signed off. It is
also the base of release 1.3, and the release 1.3 commit builds it byte for
byte before it applies rev2.
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that commit
rebuilt the block from RTL to GDS, ended SIGNOFF PASS with all 30 checks
that apply, the record included, and passed every own check of the project,
`make spare-cells` among them, and the read-back of the hand-off views (run
record Release 1.2 Sign-Off). Every figure in this section comes from that
run unless its row names another.

Release 1.2 is a base for changes in the metal and via layers alone. It adds
51 clusters of spare cells, each a row of 15 kit cells with a scan
flip-flop on the core clock tree and in a scan chain and a tie cell of its
own, so that every placed standard cell lies within 200 um of a cluster,
and takes the revision field ID[7:0] from pairs of tie cells (Specification,
section 10.5; Integration Notes, section 10). The ID register still reads
0x4B545001. The spare set is not yet used by any change. The kit's extra DRC
rules were run on the final layout and found no marker. The function
and the cycle schedule are those of release 1.1, the outline fixed at the
RTL freeze of release 1.0 is kept, a die of 1320.96 x 2113.02 um with a
core of 1280.64 x 2067.66 um, and `make closure-paths` now reads the port
budgets as sign-off does.

Older releases stay buildable: `git checkout 494cbf6` (release 1.1, which
added the clock gates of the engine and the estimate writer) or
`git checkout f905730` (release 1.0), then `make signoff`, rebuild them as
their run records Release 1.1 Sign-Off and Release 1.0 Final Sign-Off
describe.

The table gives the targets against the measured results.

| Target | Specification | Measured | Release 1.1 |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV | 7.142 ns (140 MHz), at least +0.5 ns | +0.825 ns slack (func, slow corner) | +0.658 ns |
| Hold at the fast corner | 0 ns slack | +0.022 ns (func and shift) | +0.029 ns |
| Throughput | 8 cycles a vector | 8.000 cycles a vector (testbench `test=workload`) | 8.000 |
| Latency, input-buffer read to output queue | 16 cycles | 14 cycles by the schedule (Specification, section 4), the bound of 16 asserted in every run | 14 |
| Engine time for one set of 64 subbands | at most 37,066 cycles | 37,066 core cycles (testbench `SET_CYCLES`) | 37,066 |
| Workload power at typical | at most 41.0 mW | 40.59 mW, engine 5.78 mW, clock tree 9.04 mW (`make unit-power`), spare flip-flops 0.32 mW | 40.18 mW |
| Power with no estimate set arriving | stated by the design | 21.0 mW (`make power-idle`) | 20.6 mW |
| Spare cells | about 50 clusters, 8,000 to 10,000 um2, every standard cell within 200 um | 51 clusters, 765 cells, 9,809 um2, largest distance 197.4 um (`make spare-cells`) | none |
| Revision | ID[7:0] from tie cells, metal-programmable | 0x01 from 8 tie-cell pairs, read in netlist and DEF (`make spare-cells`) | constant |
| Kit's extra DRC rules | one run, every marker explained | 862 rules, 0 markers (run of its own, `signoff/koloa_thp_extra_drc.toml`) | not run |
| Logic cells (buffers and ties aside) | ceiling 62,000 (estimate about 31,000) | 37,807 | 37,097 |
| Die area | at most 2,791,300 um2 | 2,791,215 um2 | 2,791,215 um2 |
| Die aspect and starting utilization | 1.6:1, at most 52% in the frozen outline | 1.5996:1, 51.77% (`make check-final-floorplan`) | 1.5996:1, 51.37% |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used | same |
| Static IR drop per rail | 3% | 0.599 mV (0.050%) | 0.60 mV |
| Hold buffers | under 8% of cell area | 2.46% (`make check-hold-area`) | 1.78% |
| Clock-path slew at every tree pin | 0.15 ns, every corner and mode | 0.141 ns slow, 0.109 ns typical, 0.090 ns fast (`make check-clock-slew`) | 0.134 ns slow |
| Skew of AXI against core registers that meet | 0.143 ns | -0.071 to 0.054 ns slow, -0.029 to 0.041 ns fast (`make check-clock-skew`) | -0.023 to 0.031 ns slow |
| Clock tree | fewest buffers that meet slew, skew and timing | 1,439 buffers and 85 gates (sign-off's power by instance) | 1,216 buffers, 85 gates |
| Scan | eight chains, full scan, every gate's test enable on scan_en | 8 chains of 142 to 1,031 flops, the 51 spare flip-flops in chains 0 to 5, shift simulated (`make check-scan-shift`) | 142 to 1,028 |
| Outputs known after reset, scan_out included | every output | 21 of 21 ports on the final netlist (`make check-reset-known`) | 21 of 21 |
| Cells outside the approved list | none | none | none |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every own check passing | SIGNOFF PASS |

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

The views of release 1.3 come from the rev2 database: `make rev2-handoff`
writes the same set to build/rev2/results, reads it back in the same way
and compares the LEF with release 1.2's PIN by PIN, since the layout tool
lists the supply pins first in a database read from DEF (Integration Notes,
section 10.3).

## Open items

These stay open, each written down in the specification, the integration
notes or the run records:

- Metal fill and the kit's density rules were not run, because the block is
  handed over without fill (Integration Notes, section 8). The kit's extra
  DRC rules were run on the final layout of release 1.2, in a drc run of
  their own and in the whole run with --record, and found no marker; the
  release run leaves them out as at a release of a block over 10,000
  cells. The kit's stricter antenna deck,
  which is not part of sign-off, was not run.
- The block holds 37,807 logic cells against the early estimate of 31,000,
  under the 62,000 ceiling. The engine is 9,000 cells over its estimate,
  with about half of its cells in its unrolled CORDIC pipeline, and takes
  37,066 cycles a set, so a new set can become active at most once every
  18.1 OFDM symbol periods.
- The hand-off views were read back against the flat block but not used at a
  chip level. The models hold the func mode only and carry no on-chip
  variation (Integration Notes, section 7). Their tolerance against the flat
  block is derived at their own table points only. Between table points and
  under a driver outside, where each port net is lumped on the model pin, the
  difference is reported but not bounded: up to 36 ps at the inputs with the
  longest port nets, optimistic for hold there. The late clock-to-output arcs
  lie up to 2.5 ps above the flat block at every table point, for a cause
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
- The clock tree of release 1.2 has 1,439 buffers against 1,070 in release
  1.0. The gated registers of release 1.1 lie up to 508 um apart and need
  leaves of their own, and no placement step groups them; that was not
  tried. The spare flip-flops of release 1.2 sit on the ungated root all
  over the die, and the root tree grew from 424 to 538 buffers, a change
  that follows the placement as much as the spare set (run record Spare
  Cells and Revision Ties).
- The two spare flip-flops that rev2 uses now capture the flag logic in
  scan test. New scan patterns for them are not generated, as the project
  has no pattern generation (Integration Notes, section 10.3). The 47
  clusters that cover the standard-cell area come from a heuristic cover,
  not a proven minimum.
- Revision bit 0 cannot reach its own tie-low in metal: the base routed
  another net's Metal2 on the only track over rev_lo_0's output, since the
  open outputs of the tie pairs and spare cells were given no routing
  blockage. rev2 takes bit 0's 0 from bit 3's tie-low net instead, and
  rev_hi_0 keeps its wire, cut at the old load (Specification, section
  10.6). The other open outputs were not checked for the same fault.
- flow/eco.tcl and the clock report inside flow/post_cts.tcl read the
  constraints before the parasitics, so the port budgets take another
  reference register than sign-off does (a few ps at the ports). They are
  base stages, and an edit would rebuild the base, so they stay as they
  are. The own reports closure-paths, check-views, clock-gates and
  power-idle read them in sign-off's order.
- The rev2 testbench is a patched copy of the locked testbench. Its test
  drop_flags runs after axi_reset in one run, because the bench list holds
  at most 12 runs. The unit benches of tests/unit/regs are the base's: they
  expect ID 0x4B545001 and are not run on the rev2 RTL.
- The mutants that sign-off draws from the rev2 RTL did not fall on the new
  flag logic, and the four survivors are those of the base. Thirteen
  mutants of the flag logic written by hand were each caught by drop_flags
  in a scratch copy (run record Metal-Only Change rev2); they are not a
  committed check.
- The router of the rev2 layout script reports short and spacing markers in
  its scratch session where a changed net's held wiring covers a pin that
  the session took off that net. They are not faults of the layout, whose
  DRC and LVS are sign-off's, and no own check filters them.
- One enable term of the estimate writer's control gate is implied by the
  others in every reachable state and is kept; no test can catch it
  (Specification, section 11.3).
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
| `make ci` | the test command (CI also runs `make ci-signoff-rev2`): sign-off's lock, design, testbench, coverage and mutant checks, the unit benches, the cell list test, and the flow through global placement with its placement, floorplan, equivalence and early sign-off checks; .ci/run runs these targets one by one and adds the scan shift and reset checks of the placed netlist |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make final` | clock tree, routing, fill and GDS from the placed design |
| `make signoff` | everything from a clean checkout to GDS, a whole sign-off run and the project's own checks |
| `make handoff` | the hand-off views and their read-back: GDS, LEF, Liberty and SPEF for each corner, netlist, DEF, SDC for each mode and corner, pin order |
| `make own-checks-fails` | the negative cases of the own checks, each on a broken copy of its input, the hand-off views included |
| `make unit-cells`, `make unit-power`, `make closure-paths` | cells and registers by unit, workload power by unit, and the five worst paths of each class after a whole sign-off run |
| `make power-idle`, `make clock-gates` | power with every port idle and no estimate set arriving, and each clock gate's place, branch and enable slack with the tree cells by kind, after a whole sign-off run |
| `make spare-cells`, `make spare-grid` | the spare clusters and revision ties in the final netlist, DEF and GDS (also part of `make signoff`), and the regeneration of their places and RTL compared with the committed files |
| `signoff run signoff/koloa_thp_extra_drc.toml --only drc --out build/signoff/drc_extra` | the kit's extra DRC rules on the final layout, in a run of its own, after `make signoff` |
| `make eco-rev2`, `make signoff-rev2` | the rev2 layout from a built base, and its hand-off views, sign-off and own checks; `make signoff` runs both after the base (eco/rev2/README.rst lists every rev2 target) |
| `signoff run signoff/koloa_thp_rev2_extra_drc.toml --only drc --out build/signoff/drc_extra_rev2` | the kit's extra DRC rules on the rev2 layout |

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
| signoff/ | the sign-off configurations of the base and of rev2, the locked limits and the pending list |
| eco/ | metal-only changes on the released base: rev2's patches, layout scripts and make targets |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
