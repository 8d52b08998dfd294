# Koloa-THP

Koloa-THP is the four-stream Tomlinson-Harashima precoder of a line-of-sight
MIMO backhaul transmitter. It is one flat block, `koloa_thp`, on IHP SG13G2
with ten 256x48 single-port SRAMs and a restricted cell list, signed off at
two speed grades on one layout: a 140 MHz and a 160 MHz core clock. The
same RTL is also laid out as a second product, `koloa_thp_sq`, in a square
die 15.7% smaller, signed off at 140 MHz. Both layouts are signed off in
the modes func, scan shift and scan capture, each has its own stuck-at
test patterns (release 2.2), and a memory test of the ten SRAMs runs from
the register interface (release 2.3). For
every subcarrier it maps four 4096-QAM indices to constellation points,
cancels the interference of earlier streams modulo the constellation span,
rotates the result with two complex multiply-accumulates and sends one
128-bit vector to the IFFT. A CORDIC factorization engine turns each set of
64 channel estimates from the return link into the rotation and feedback
coefficients, which swap in at an OFDM symbol boundary.

![Routed layouts of koloa_thp and koloa_thp_sq, release 2.3, at one scale](runs/routed_beside.png)

The picture shows the final routed blocks of release 2.3, koloa_thp (left)
and the derivative koloa_thp_sq (right), at one scale, drawn by make
routed-picture on the final layouts of commit f1621bf (run record Release
2.3 Clock-Path Slew in runs/). koloa_thp has its SRAM column on the east edge in
facing pairs, the datapath and engine in the west band, the symbol and IFFT
pins on the west edge and the AXI4-Lite and report pins on the north edge.
The derivative keeps four pairs in a column on the east edge and stands the
input-buffer pair at the west edge opposite the symbol pins. The rings mark the 51 spare clusters
(white, and cyan for the four that belong to control units) and the
revision ties (orange). runs/routed.png and runs/routed_sq.png are the two
pictures alone, and runs/routed_rev2.png is that of release 1.3 with the
two clusters that its metal-only change used.

## Release 2.3

Release 2.3 adds a memory built-in self-test of the ten SRAMs, started and
read over AXI4-Lite, and rebuilds both layouts on it (Specification,
section 6.1; Interface Specification, section 4.1; Integration Notes,
section 14). The controller, thp_mbist, tests one macro at a time through
each wrapper's request path, ahead of the request registers, so the macro
pins keep the timing of release 2.0: March C- on a solid and on a
checkerboard background that alternates by bit and by address, then a word
element that walks every neighbouring bit pair of each word through both
directions of change. A read drives the complement of its expected word,
so that a write enable stuck high fails. The test takes 97,350 core cycles
(0.695 ms at 140 MHz, 0.608 ms at 160 MHz) and names the first failing
macro, address, bit and element. A start is taken only while the block is
quiet, the symbol input and the estimate writer hold while it runs, and
both coefficient banks are invalid afterwards, as after reset. ID reads
revision 0x03 (0x4B545003). The RTL of release 2.3 froze at commit
b51e225, once the memory test passed its tests; only layout scripts,
checks and records changed after it.

Besides the memory test, the RTL changes in three places, each for a
figure that release 2.0 had to hold (run record Release 2.3 Layouts): each
wrapper registers its read select, because the select path missed 6.25 ns
at global route; the read gates are kit cells held by the layout, because
synthesis and the repair merged them into the controller's OR and pulled
toggling read data out of the channels (finding R38); and each wrapper's
read capture register has its own clock gate, because the clock tree of the
rebuilt layouts varied by more than was left under the power bars. The
last saves about 2.3 mW on both products. The control-unit spare clusters
of the sequencer (koloa_thp) and of the register interface and estimate
writer (koloa_thp_sq) moved to those units' new places; the 47 grid
clusters of each product stay.

The first release run of 2.3 (commit f69868f) passed every check but the
clock-path slew, which stayed at 0.179 and 0.178 ns at the slow corner on
long upper nets of the clock tree that cross the crowded channel mouths
(run record Release 2.3 Sign-Off). The layout scripts then changed in three
places (run record Release 2.3 Clock-Path Slew): the ECO's slew step takes
back an upsize that raises the slew at the buffer's own input and gives a
net that upsizing cannot mend a repeater for its far loads; the ECO runs a
second pass that repairs timing on the extraction of the first pass's
result; and koloa_thp's SRAM branch is built with nets of at most 250 um,
so that no repeater delays the SRAMs' clocks. Both layouts were rebuilt
and recorded again, and the release run was repeated on them.

The table gives the targets of release 2.3 against release 2.2, whose
layouts are those of releases 2.0 and 2.1.

| Target | Specification | koloa_thp, 140 MHz | koloa_thp_160 | koloa_thp_sq | Release 2.2 (layouts of 2.0 and 2.1) |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, shift and capture, every own check passing | SIGNOFF PASS in the release run; every own check passes; every failing case of the scan and memory tests fails | SIGNOFF PASS in the release run; the own checks of the grade pass | SIGNOFF PASS in the release run; every own check passes; every failing case of the scan and memory tests fails | SIGNOFF PASS, every own check passing |
| Memory test, RTL | good memories pass at both grades; each fault model fails at its macro, address and bit | 12 testbench runs pass on RTL and both netlists; 420 injected faults, 400 diagnosed exactly, 20 undetectable by the kit's model (A_MEN and A_REN stuck at 1), none missed (`make unit-mbist`) | same RTL | same RTL | none |
| Memory test, gate level | passes on each final netlist; fails on an array fault and on a tied macro pin, at the right macro | passes in 97,350 busy cycles; six failing cases fail, five of them diagnosed at their macros (`make mbist-gate`, `mbist-gate-fails`) | passes in 97,350 busy cycles (`make mbist-gate GRADE=160`) | passes in 97,350 busy cycles; six failing cases fail, five of them diagnosed at their macros (`make mbist-gate`, `mbist-gate-fails`) | none |
| Setup at slow corner (func) | +0.5 ns at 140 MHz, +0.10 ns at 160 MHz | +1.065 ns | +0.173 ns (CORDIC stage, u_factor.u_cordic) | +0.699 ns | +1.176, +0.284 and +0.857 ns |
| Hold, every corner and mode | 0 ns | +0.038 ns | +0.038 ns | +0.041 ns | +0.031, +0.031 and +0.055 ns |
| Workload power at typical | at most 41.0, 46.9 and 41.0 mW | 38.334 mW; SRAM wrappers 5.09 mW (6.97), memory test 0.01 mW (`make unit-power`) | 43.449 mW | 38.130 mW; SRAM wrappers 4.81 mW (6.93), memory test 0.01 mW | 40.771, 46.202 and 40.665 mW |
| Power and static IR drop of a memory-test run | stated beside the workload power | 19.90 mW, the test of u_rot0a at typical; 0.435 mV on VDD, 0.426 mV on VSS (`make power-mbist`) | not run | 19.39 mW; 0.632 mV on VDD, 0.460 mV on VSS (`make power-mbist`) | none |
| Clock-path slew at every tree pin, corner and mode | 0.15 ns | 0.144 ns at the slow corner, 0.106 and 0.091 ns typical and fast (`make check-clock-slew`) | same layout | 0.147 ns at the slow corner, 0.112 and 0.092 ns typical and fast (`make check-clock-slew`) | 0.144 and 0.143 ns |
| Skew of AXI against core registers that meet | 0.143 ns; 0.125 ns | 1,416 pairs, -0.088 to 0.086 ns, 0 over (`make check-clock-skew`) | the same pairs within 0.125 ns (`make check-clock-skew GRADE=160`) | 1,416 pairs, -0.046 to 0.054 ns, 0 over (`make check-clock-skew`) | 0 over in each |
| Static IR drop of the workload, hold buffers | 3% per rail, under 8% of cell area | 0.636 mV; 2.90% (`make check-hold-area`) | 0.725 mV | 0.792 mV; 1.86% (`make check-hold-area`) | 0.577 and 0.705 mV; 2.27% and 2.30% |
| Test coverage, project's count of release 2.2 | at least 97% | 97.63% of 252,065 collapsed faults (97.47% uncollapsed) (`make atpg`) | same netlist | 97.69% of 247,279 collapsed faults (98.04% uncollapsed) (`make atpg`) | 97.03% and 97.12% |
| Test coverage, blocked faults kept | stated | 95.42% (92.70% uncollapsed) | same netlist | 95.44% (93.65% uncollapsed) | 94.82% and 94.91% |
| Patterns, test time at 25 MHz | stated | 2,413, 103.0 ms; gate-level check of every pattern, 16,284,653 bits, 0 mismatches (`make patterns`) | same netlist | 2,202, 94.0 ms; gate-level check of every pattern, 14,866,257 bits, 0 mismatches (`make patterns`) | 2,147 and 2,022; 88.7 and 84.1 ms |
| Memory-blocked faults that the memory test detects | sample of 40, stated | 21 of 40 (UI 16 of 35, UM 5 of 5) (`make mbist-sample`) | same netlist | 21 of 40 (UI 16 of 35, UM 5 of 5) (`make mbist-sample`) | none |
| Scan chains | eight, balanced | 6,807 flops: 1,066 (five), 1,063, 272, 142 | same netlist | 6,807 flops: 1,066 (five), 1,063, 272, 142 | 6,599 flops, core chains of 1,031 |
| Utilization | start at most 52.7% and 62.6% (2.3 RTL), final at most 70% and 73% | 52.66% at the start, 60.67% final (`make check-final-floorplan`) | same layout | 62.55%, 70.79% (`make check-final-floorplan`) | 51.93% and 61.70%; 59.33% and 69.61% |
| Spare clusters, revision | 51 clusters, every cell within 200 um, revision 0x03, every open output reachable | 51 clusters, largest distance 197.4 um, 0x03, 671 of 671 open outputs reachable (`make spare-cells`) | same layout | 51 clusters, largest distance 196.9 um, 0x03, 671 of 671 open outputs reachable (`make spare-cells`) | 197.4 and 196.8 um, 0x02 |
| Hand-off LEF | equal to its reference PIN by PIN | 341 of 341 pins equal to release 1.2's LEF PIN by PIN, antenna statements aside (`make lef-same`) | same layout | 341 of 341 pins equal (`make lef-same`) | equal |
| Kit's extra DRC rules | one run on each final layout | 862 rules, 0 markers, in the record run | same layout | 862 rules, 0 markers, in the record run | 0 markers |
| Logic cells (buffers and ties aside) | ceiling 62,000 | 39,790, memory test 1,426 (`make unit-cells`) | same netlist | 38,776 | 39,118 and 37,838 |
| Final DEF | byte for byte that of the record run | MD5 7ffeb18e... | same layout | MD5 5a9546a6... | 6da5d5f4... and cfed14f6... |

Release 2.3 is the code of commit f1621bf. `make release-2-3` from a
clean checkout of it ran in 82 minutes and exited with status 0: both
final DEFs came out byte for byte those of the record runs, sign-off with
its release bars ended SIGNOFF PASS for koloa_thp, koloa_thp_160 and
koloa_thp_sq in func, shift and capture, every own check passed, the
clock-path slew among them, and every failing case of the scan test and of
the memory test failed as it must (run record Release 2.3 Clock-Path
Slew). The sign-off, own-check and test figures of the table come from
that run, whose figures equal those of the record runs; the workload power
by unit and the power and IR drop of a memory-test run were taken on the
record runs' parasitics of the same layouts, whose sign-off runs also read
the kit's extra DRC rules, and make own-checks-fails ran on the same
layouts apart from the release run. The commits after it change only the
README, documents and run records. The first release run of 2.3, of commit
f69868f, missed the clock-path slew and is given in the run record Release
2.3 Sign-Off; its layouts are not released.

Each earlier release builds from its own commit: release 2.2 from 10cc305
with `make release-2-2`, release 2.1 from 2db1f12 with `make release-2-1`,
and release 2.0 from 1785648 with `make signoff SIGNOFF_ARGS=--release`.

## Release 2.2

Release 2.2 makes the scan test of both layouts a signed-off, delivered
item. The RTL is that of release 2.0 (commit ec0d62b), and neither layout
changed: the new capture mode passed at every corner on the released
layouts of 2.0 and 2.1 (run record Release 2.2 Capture Timing), so the
final DEFs stay those of releases 2.0 and 2.1 (MD5 6da5d5f4... and
cfed14f6...). Release 2.2 adds the following:

- the scan capture mode (scan_en low, test_mode high, every clock at 40 ns)
  in the constraints of both grades and in all three sign-off
  configurations, with two capture procedures: clk and s_axi_aclk pulse
  together, and rpt_clk pulses alone, so that no report crossing launches
  and captures on one pulse (Specification, section 9),
- a STIL test protocol with the chains of each layout, and the patterns in
  STIL, read back against the final netlist's stitching (`make stil`),
- single stuck-at patterns of both final netlists from the project's own
  generator, since no installed tool generates patterns at this size
  (`make atpg`, run record Release 2.2 Scan Test),
- a gate-level check of every pattern on the final netlist with the kit's
  cell and SRAM models through the scan ports (`make patterns`), which
  fails on sampled stuck-at faults, an undriven cell output and a flipped
  expected bit (`make patterns-fails`),
- Liberty models of shift and capture at every corner beside those of
  func, and the hand-off views of each product in a folder of their own,
  compared with the signed-off layout (`make handoff`).

The table gives the targets of the scan test and of the capture mode.

| Target | Specification | koloa_thp (release 2.0 layout) | koloa_thp_sq (release 2.1 layout) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, shift and capture, every own check passing | SIGNOFF PASS for koloa_thp and koloa_thp_160, every own check passing | SIGNOFF PASS, every own check passing |
| Capture, slow setup and fast hold | met at every corner | +5.364 ns and +0.031 ns at 140 MHz; +4.471 ns and +0.031 ns at 160 MHz | +5.260 ns and +0.055 ns |
| Clock-path slew in capture | 0.15 ns at every tree pin and corner | 0.144 / 0.098 / 0.083 ns slow, typical, fast (`make check-clock-slew`) | 0.143 / 0.097 / 0.071 ns |
| Test coverage, collapsed faults | at least 97% | 97.03% of 245,287 (97.02% of 351,800 uncollapsed) | 97.12% of 242,265 (97.48% of 341,046) |
| Fault coverage | stated | 91.03% (89.63%) | 91.08% (90.17%) |
| Patterns, test time at 25 MHz | stated | 2,147 (2 flush, 2,025 core capture, 119 report capture, 1 reset), 88.7 ms | 2,022 (2, 1,905, 114, 1), 84.1 ms |
| Pattern repeatability | same netlist and seed, same file | byte-identical in a repeat working run and in the release run; MD5 4ee47859... | the same; MD5 d2a3be45... |
| Gate-level check | every pattern, no mismatch, X a mismatch | 2,147 patterns, 14,049,413 bits, 0 mismatches; three failing cases fail | 2,022 patterns, 13,232,481 bits, 0 mismatches; three failing cases fail |
| STIL views | chain order equal to the final netlist | 8 chains of 1,031 to 142 cells read back equal; four bad copies rejected | 8 chains of 1,038 to 142 cells read back equal; four bad copies rejected |
| Models of every mode | func, shift and capture at every corner, read back | 18 models (2 grades x 3 modes x 3 corners) read back | 9 models read back |
| Views against the signed-off layout | GDS, DEF and netlist equal but for the top cell's name | koloa_thp.gds, .def and .v equal to the signed-off layout (`make check-views-layout`) | GDS XOR empty on every layer, DEF and netlist equal but for the name |
| Final DEF | byte for byte that of its release | MD5 6da5d5f4... | MD5 cfed14f6... |

Release 2.2 is the code of commit 10cc305. `make release-2-2` from a clean
checkout of it ran in 77 minutes: both final DEFs came out byte for byte
those of releases 2.0 and 2.1, sign-off with its release bars ended SIGNOFF
PASS for koloa_thp, koloa_thp_160 and koloa_thp_sq in func, shift and
capture, every own check passed, and every failing case of the scan test
failed as it must (run record Release 2.2 Sign-Off). Every figure of the
table comes from that run, but for the capture slack, which comes from the
capture timing of the released layouts (run record Release 2.2 Capture
Timing) and which the release run's sign-off passed again. The commits
after it correct the generator's cycle count by two (the setup cycle and
the third reset cycle) and change only documents, run records and tools/
README.rst.

## Release 2.1

Release 2.1 adds the derivative koloa_thp_sq: the RTL of release 2.0
(commit ec0d62b) unchanged, at the 140 MHz grade only, laid out in a square
die of 1532.64 x 1534.68 um at 61.70% starting utilization (Specification,
section 10.7). Four SRAM pairs stand in a column on the east edge (feedback,
rotation pair 1, rotation pair 0 and the estimate buffers from the south),
and the input-buffer pair stands at the west edge opposite the symbol pins.
That arrangement was chosen over one with the estimate pair on the north
edge after both were laid out through global route: 2 overflowing gcells
against 84 and 6% less wire, though the other kept 0.09 ns more setup slack
at global route once the tree was aimed under the slew limit (run record
Release 2.1 Floorplan). The derivative is built with `make PRODUCT=koloa_thp_sq`,
in build/koloa_thp_sq, against 140 MHz with a setup margin of 0.55 ns, and
its hand-off views carry the top cell name koloa_thp_sq. Release 2.0 stays
as it is and builds as before.

Release 2.1 is the code of commit 2db1f12. `make release-2-1` from a
clean checkout of it built the derivative from RTL to GDS, ended SIGNOFF
PASS for koloa_thp_sq with sign-off's release bars and passed every own
check, and rebuilt release 2.0 beside it: its final DEF came out byte for
byte that of release 2.0 (MD5 6da5d5f4...) and its LEF equal to release
1.2's PIN by PIN (run record Release 2.1 Sign-Off). The commits after it
change only the README, documents, run records and the tools' README.
Every figure of the table comes from that run unless its row names
another.

The table gives the targets of the derivative against release 2.0 at
140 MHz.

| Target | Specification | koloa_thp_sq (release 2.1) | koloa_thp at 140 MHz (release 2.0) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, every own check passing | SIGNOFF PASS, every own check passing | SIGNOFF PASS |
| Outline | square die within 2,352,200 um2, at most 62% at the start, at most 73% final | 1532.64 x 1534.68 um, 2,352,112 um2; 61.70% at the start, 69.61% final (`make check-final-floorplan`) | 2,791,215 um2; 51.93% and 59.33% |
| Setup at slow corner with 5% OCV (func) | +0.5 ns | +0.857 ns, worst group SRAM reads (`make grade-paths`) | +1.176 ns |
| Hold at the fast corner, func and shift | 0 ns | +0.055 ns | +0.031 ns |
| Workload power at typical | at most 41.0 mW | 40.665 mW, clock network 9.41 mW | 40.771 mW, clock network 9.59 mW |
| Throughput, engine time, latency | 8 cycles a vector, 37,066 cycles a set, 16 cycles | 8, 37,066, bound asserted in every run, on RTL and final netlist | same |
| Skew of AXI against core registers that meet | 0.143 ns | 1,407 pairs, -0.044 to 0.049 ns at the slow corner, 0 over the limit (`make check-clock-skew`) | 1,407 pairs, -0.052 to 0.068 ns |
| Clock-path slew at every tree pin, corner and mode | 0.15 ns | 0.143 / 0.097 / 0.071 ns slow, typical, fast | 0.144 / 0.098 / 0.083 ns |
| Static IR drop, hold buffers | 3% per rail, under 8% | 0.705 mV, 2.30% | 0.577 mV, 2.27% |
| Scan, outputs known after reset | eight chains; every output | 2,140 edges through 8 chains; 21 of 21 | 2,126 edges; 21 of 21 |
| Logic cells (buffers and ties aside) | ceiling 62,000; stated against 39,118 and 37,838 | 37,838, the count of the same RTL synthesized at 7.142 ns | 39,118, synthesized at 6.25 ns |
| Clock tree | report against 1,183 buffers and 85 gates | 1,465 buffers (771 of drive 2) and 85 gates; 997 core leaves of 6.2 registers, aimed at 0.13 ns (`make clock-gates`) | 1,183 buffers and 85 gates; 857 leaves of 7.2 |
| SRAM branch lead, slow corner | about 1.0 ns at every macro | 0.976 to 1.002 ns (`make clock-figures`) | 1.036 ns mean |
| Spare cells | 51 clusters, every cell within 200 um, revision 0x02, every open output reachable | 51 clusters, largest distance 196.8 um, 0x02, 671 of 671 (`make spare-cells`) | 197.4 um, 671 of 671 |
| Pins, hand-off LEF | each at its place from a committed list; LEF equal to its own reference | 339 pins from flow/sq/pin_places.csv; LEF equal to tests/cases/checks/koloa_thp_sq_abstract.lef PIN by PIN (`make lef-same`) | 339 pins at release 1.2's places; LEF equal to release 1.2's |
| Hand-off views | named koloa_thp_sq, read back by name and size | every view koloa_thp_sq*, cell koloa_thp_sq, read back (`make handoff`) | koloa_thp* |
| Kit's extra DRC rules | one run on the final layout | 862 rules, 0 markers, 797 s (run of its own, `signoff/koloa_thp_sq_extra_drc.toml`) | 0 markers |
| DRC, LVS, approved cells | clean | clean, no cell outside the list | clean |

Each release builds from its own checkout. Release 2.1's `make
release-2-1` signs off the derivative and checks release 2.0 beside it;
`make PRODUCT=koloa_thp_sq signoff` signs off the derivative alone and
`make signoff` release 2.0 at both grades, as at commit 1785648.

## Release 2.0

Release 2.0 is the block at commit 1785648, and it is signed off at both
speed grades. `make signoff SIGNOFF_ARGS=--release` from a clean checkout
of that commit built the block from RTL to GDS, ended SIGNOFF PASS for
koloa_thp (140 MHz, the locked mission limits) and for koloa_thp_160
(160 MHz) on the one final layout, and passed every own check at 140 MHz
and the own checks that follow the clock at 160 MHz (run record Release
2.0 Sign-Off). Every figure of this section comes from that run unless its
row names another.

The 160 MHz grade runs the precoder at 20 Msym/s per stream: the core
clock at 6.25 ns, the AXI clock at 12.5 ns, divided from it, and the report
clock at 8.0 ns as before. The port budgets, uncertainties, modes, outline,
pins, layers and cell list are those of the 140 MHz grade (Specification,
section 7.4). The layout is built against 160 MHz, with a setup margin of
0.15 ns derived from that grade's bar, and the 140 MHz grade follows from
it. Release 2.0 also carries the function of release 1.3's metal-only
change rev2 in its RTL: SAT_FLAGS[4] SYM_DROP and [5] SET_DROP are bits of
the register unit's flag register, ID reads 0x4B545002 and every spare
cluster is whole again (Interface Specification, sections 4.1 and 4.2).
REVISION names the register map, so both grades read 0x02. The RTL of
release 2.0 is that of commit ec0d62b; no RTL change was made for timing,
since every group that failed at 6.25 ns on release 1.2's layout lay
within 0.07 ns and the new layout closes it (run record Release 1.2 Layout
at 160 MHz).

Releases 1.3 and 1.2 build from a checkout of commit 0b91d75, whose
`make signoff` builds the release 1.2 base byte for byte and then applies
rev2 (run record Release 1.3 Sign-Off). Release 1.1 builds from 494cbf6 and
release 1.0 from f905730, each with `make signoff`.

The table gives the targets of release 2.0 at both grades against release
1.3, whose base is release 1.2's layout.

| Target | Specification | 140 MHz (koloa_thp) | 160 MHz (koloa_thp_160) | Release 1.3 (140 MHz) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS for both on one layout | SIGNOFF PASS, every own check passing | SIGNOFF PASS, own checks of the grade passing | SIGNOFF PASS for base and rev2 |
| Core clock, setup at slow corner with 5% OCV (func) | +0.5 ns at 7.142 ns; +0.10 ns at 6.25 ns | +1.176 ns | +0.284 ns | +0.825 ns |
| Hold at the fast corner, func and shift | 0 ns | +0.031 ns | +0.031 ns | +0.022 ns |
| Workload power at typical | at most 41.0 mW; 46.9 mW | 40.771 mW, clock tree 9.32 mW, engine 5.80 mW (`make unit-power`) | 46.202 mW, clock tree 10.54 mW, engine 6.60 mW | 40.595 mW |
| Throughput, engine time, latency | 8 cycles a vector, 37,066 cycles a set, 16 cycles | 8, 37,066, bound asserted in every run | 8, 37,066, bound asserted in every run | 8, 37,066 |
| Locked testbench | 12 runs on RTL and final netlist at each period | 12 runs pass, gate simulation passes | 12 runs pass at 6.25 ns (design_160.json), gate simulation passes | 12 runs |
| Skew of AXI against core registers that meet | 2% of the core period: 0.143 ns; 0.125 ns | 1,407 pairs, -0.052 to 0.068 ns (`make check-clock-skew`) | the same pairs within 0.125 ns (`make check-clock-skew GRADE=160`) | -0.071 to 0.053 ns |
| Path groups | every group met, +0.10 ns room at 160 MHz | all 14,834 endpoints met, worst +1.176 ns (`make grade-paths`) | worst +0.284 ns (SRAM read), 0 endpoints under +0.10 ns | -0.067 ns at 6.25 ns |
| Static IR drop, hold buffers, clock-path slew | 3%, under 8%, 0.15 ns at every tree pin | 0.577 mV, 2.27%, 0.144 / 0.098 / 0.083 ns slow, typical, fast | same layout | 0.599 mV, 2.46%, 0.141 ns |
| Scan, outputs known after reset | eight chains; every output | 2,126 edges through 8 chains; 21 of 21 | same netlist | same |
| Logic cells (buffers and ties aside) | ceiling 62,000; stated against 37,807 | 39,118: the same RTL synthesized at 7.142 ns counts 37,838 (+31 for the flags), and 1,280 come from synthesis against 6.25 ns | same netlist | 37,807 |
| Die, starting utilization | 1320.96 x 2113.02 um, at most 52% | 2,791,215 um2, 51.93% (`make check-final-floorplan`) | same | 2,791,215 um2, 51.77% |
| Pins, hand-off LEF | every pin at its release 1.2 place; LEF equal PIN by PIN | 339 pins placed from flow/pin_places.csv and read back equal; LEF equal to release 1.2's PIN by PIN, its 2,115 antenna statements aside (`make lef-same`) | same | same pins |
| Clock tree | report and explain against 1,070 (1.0) and 1,439 (1.2) | 1,183 buffers and 85 gates; 857 core leaves of 7.2 registers, 5 to 11 cells from the clock port (`make clock-gates`) | same | 1,439 buffers |
| Spare cells | grid whole, every standard cell within 200 um, revision 0x02, every open output reachable | 51 clusters, largest distance 197.4 um, 0x02, 671 of 671 open outputs reachable (`make spare-cells`) | same | 12 cells used by rev2 |
| Kit's extra DRC rules | one run, every marker explained | front, back and extra decks, 0 markers, 1,880 s (run of its own, `signoff/koloa_thp_extra_drc.toml`) | same layout | 0 markers |
| DRC, LVS, approved cells | clean | clean, no cell outside the list | same | clean |

## Earlier releases

Release 1.3 (commit 0b91d75) is the metal-only change rev2 on the routed
base of release 1.2: two sticky drop flags in SAT_FLAGS and revision 0x02,
made in Metal1 to Metal4 and Via1 to Via3 with 12 spare cells (run records
Metal-Only Change rev2 and Release 1.3 Sign-Off). Release 1.2 (built from
the same commit) added the 51 spare clusters and the revision ties to
release 1.1 (run record Release 1.2 Sign-Off). Release 1.1 added the clock
gates of the engine and the estimate writer, and release 1.0 is the first
signed-off block. The README of each release commit holds its table.

ROT_MACS is kept at 2. At 1 the block would save 3,349 logic cells but take
16 cycles a vector and about 22 cycles of latency, which misses both the
throughput goal and the latency bound (run record First Synthesis of the
RTL and the Design Review, section 3).

## Hand-off views

`make handoff` writes the views to build/handoff and reads them back: the
GDS, DEF and final netlist (koloa_thp.gds, .def and .v), the LEF abstract, a
SPEF for each of the slow, typical and fast corners, the pin order and the
cell-list script, shared by both grades, and for each grade a Liberty timing
model of each mode at each corner (koloa_thp_CORNER.lib for func,
koloa_thp_shift_CORNER.lib, koloa_thp_capture_CORNER.lib and the same with
koloa_thp_160) and the SDC of each mode at each corner with every budget
written out in numbers (koloa_thp_MODE_CORNER.sdc,
koloa_thp_160_MODE_CORNER.sdc). Each grade's views are read back against its
own constraints, mode by mode, and the GDS, DEF and netlist are compared with
the signed-off layout, which stays in build/flow/results for sign-off. The
Koloa-THP Integration Notes, sections 6 to 9 and 11, list their files,
grades, corners and writers, the port budgets, the tolerance of the models,
the read-back, the metal fill that the chip must add and the scan test
protocol.

`make PRODUCT=koloa_thp_sq handoff` writes the derivative's views to
build/koloa_thp_sq/handoff, renamed as they are written so that every
file is named koloa_thp_sq* and names the cell koloa_thp_sq (LEF MACRO,
Liberty cell, GDS top cell, DEF design, netlist module, SPEF design), with a
Liberty model and the SDC of each mode at each corner at 140 MHz. The
read-back holds each view's cell name and size to the derivative's own final
DEF, and the renamed GDS, DEF and netlist must equal the signed-off layout
but for the top cell's name. The RTL and the signed-off database keep the
name koloa_thp. The Integration Notes, section 12, list the derivative's
pins and views and what differs from release 2.0.

## Open items

These stay open, each written down in the specification, the integration
notes or the run records:

- The clock-path slew of the final layouts lies within 6 ps of its limit
  on koloa_thp (0.144 ns at the output of u_rotate's second clock gate) and
  within 3 ps on the derivative (0.147 ns) at the slow corner. The final
  DEFs are held byte for byte by the release run, but a later layout change
  near the channel mouths can move these nets over. The ECO's repeaters
  are placed by rule and judged only by the check of the final layout, its
  second pass does not mend the slew again, and the bound on the SRAM
  branch's nets (250 um) is set for koloa_thp alone from the trials of run
  record Release 2.3 Clock-Path Slew, where only 160 and 250 um were
  tried.
- The clock tree's power moves by up to 0.9 mW between layouts that differ
  in small ways (run records Release 1.2 Layout at 160 MHz and Release 2.3
  Layouts). Release 2.3 leaves 2.7 mW under koloa_thp's 140 MHz bar, 2.9 mW
  under the derivative's and 3.5 mW under the 160 MHz bar, since each
  wrapper's capture register now has its own clock gate.
- The memory test's 480 gated read wires run from the SRAM channels to the
  OR in the controller. Global route reports overflow at the channel mouths
  (2,041 tracks on 1,010 gcell edges on koloa_thp, 1,407 on 571 on the
  derivative, against 3 and 2 in releases 2.0 and 2.1), which detailed
  routing cleared with no violation. An OR chained through the channels in
  column order would carry 48 wires between neighbouring channels instead,
  and was not tried (run record Release 2.3 Layouts).
- The memory test does not reach the macros' BIST port, which is tied off,
  or the bit mask, which is tied high: A_MEN and A_REN stuck at 1 change no
  function of the kit's model and are listed as undetectable, and of a
  sample of 40 faults that the macros block in the scan test, the memory
  test detects 19 on koloa_thp and 21 on the derivative: every sampled
  fault on the macros' functional request path and outputs and every
  bit-mask pin stuck at 0, and none on a BIST pin or a bit-mask pin stuck
  at 1 (run record Release 2.3 Scan and Memory
  Tests). The fault-injection bench defines each fault in code that its
  reference run shares, and every memory-test simulation runs without
  delays, so speed faults are left to timing analysis. Sign-off's draw of
  mutants leaves two survivors in the controller's failing path (diag_valid
  and first_bit), which only faulty memories reach; the fault-injection
  bench catches the same kind of mutant in make mbist-mutants.
- The static IR drop of a memory-test run comes from the project's own
  analysis of one macro's test (make power-mbist: 0.435 mV on koloa_thp's
  VDD and 0.632 mV on the derivative's), not from sign-off, whose IR check
  reads the workload's power only (0.636 and 0.792 mV). Both feed the grid
  over the straps of the supply pins; the analysis is static, and the drop
  while the test moves from one macro to the next was not simulated.
- make own-checks-fails ran on the final 2.3 layouts of both products in
  the build of the record runs, apart from the release run, which makes
  the failing cases of the scan test and of the memory test only; CI makes
  those of the placement and floorplan checks.
- No macro moved in release 2.0 or in the derivative after its pin list was
  written, so neither pin list has yet served a moved macro. The floorplan
  check takes each product's macro places, pairs and pin rules from its own
  targets file.
- The derivative's tree aims at 0.13 ns, 0.02 ns under the clock-path
  slew limit, but the nets from a clock gate to its first buffer are not
  under that aim (run record Release 2.1 Floorplan); the ECO's slew step
  mends such nets on the routed layout (run record Release 2.3 Clock-Path
  Slew). Two macro arrangements of the square
  were compared, at global route only; the one not taken was not routed in
  detail, and no third was laid out. The congestion estimate from the route
  guides is not the router's own map.
- Sign-off's DRC and LVS run on the signed-off database's GDS. The
  derivative's renamed GDS view is held to it by a layout XOR of every
  layer, which compares merged geometry but not shape properties, the GDS
  library name or text size and orientation.
- CI runs the derivative through global placement with its placement and
  floorplan checks and its early sign-off; the rest of its flow runs in
  make signoff and the release run only.
- The own checks that do not depend on the clock (scan shift, outputs after
  reset, hold buffers, clock-path slew, floorplan, cell list, spare cells,
  LEF) run once, at 140 MHz, on the one layout. The bench, mutants and
  coverage run in CI with the 140 MHz description only, and at both
  periods in make signoff.
- Metal fill and the kit's density rules were not run, because the block is
  handed over without fill (Integration Notes, section 8). The kit's
  stricter antenna deck, which is not part of sign-off, was not run. The
  release run leaves the extra DRC rules out, as at a release of a block
  over 10,000 cells; they ran once on the final layout in a run of their
  own.
- Release 2.3 holds 39,790 logic cells in koloa_thp and 38,776 in the
  derivative against the early estimate of 31,000, under the 62,000
  ceiling; the memory test's controller is 1,426 of them against its
  estimate of 1,000. The engine is about 9,000 cells over its
  estimate, with about half of its cells in its unrolled CORDIC pipeline,
  and takes 37,066 cycles a set, so a new set can become active at most
  once every 18.1 OFDM symbol periods.
- The hand-off views were read back against the flat block but not used at
  a chip level. The models of func, shift and capture carry no on-chip
  variation (Integration Notes, section 7). Their tolerance against the
  flat block is derived at their own table points only. Under a driver
  outside, where each port net is lumped on the model pin, the difference
  is reported but not bounded: up to 37 ps at the inputs with the longest
  port nets, optimistic for hold there. The late clock-to-output arcs lie
  up to 2.9 ps above the flat block at every table point, for a cause
  inside the model writer that was not found. The models of the two grades
  are equal but for one rounding, since no arc depends on the period.
- The test coverage of release 2.3 is 97.63% on koloa_thp, about 1,480
  collapsed faults over the target, and 97.69% on the derivative (release
  run of run record Release 2.3 Clock-Path Slew; run record Release 2.3
  Scan and Memory Tests). koloa_thp leaves 5,619 collapsed faults not
  detected, against 6,847 in release 2.0, whose causes the release 2.2
  record sorted: faults that change the shift in a way that neither flush
  shows, faults that need a known value at an SRAM output, which a test
  point on each read path would give, and SCE faults of flops whose D and
  SCD pins share one net, which the generator does not prove redundant.
  Those counts were not sorted again for release 2.3. The generator's X
  treatment is pessimistic, so faults that the kit's models would show can
  stay not detected.
- The chain-test credits rest on the generator's own sequential simulation
  of the flushes. The gate-level check confirms a random sample of them at
  the named pattern and cell, not every one, and the second flush has no
  case of its own in the generator's unit netlist.
- No check fails a tester program that pulses rpt_clk with clk in capture,
  because the gate-level check runs without delays; the rule rests on the
  protocol (Integration Notes, section 9.1). scan_en is held by case
  analysis in every mode, so its paths to the SCE pins are timed in none;
  one session outside sign-off gave +24.5 ns of setup and +0.144 ns of hold
  (run record Release 2.2 Capture Timing).
- The STIL files are read back by the project's own parser only, which has
  read no STIL but its own writer's. The shift and capture models differ by
  0.2 to 0.3 ps at their table points, so their library names
  (koloa_thp_shift_slow, koloa_thp_capture_slow) are the guard against a
  swap. The func models keep their file names, but their library names now
  carry the mode (koloa_thp_func_slow), which a chip flow that names the
  library must follow.
- At-speed (transition) capture and test points are not part of release
  2.3.
- A report reset cuts a set whose rpt_last the estimate writer has not yet
  taken from the report FIFO, and keeps a well-formed set whose rpt_last
  the port took four or more rpt_clk cycles before the reset (Interface
  Specification, section 6.3). The rule and that bound are derived from
  the RTL, and no testbench run makes that case.
- Several cycle rules of the Interface Specification and the Specification
  were checked against the RTL by probe simulations that are not part of
  the repository, and no committed testbench checks them at the ports: the
  late fall of sym_ready and the word that then waits (section 3.1), the
  cycles at which drops are counted (sections 3.1 and 3.3), the cycles of
  VECTORS and SETS_DONE events against CLR_COUNTS (section 6.1), the
  window in which ENGINE_BUSY and EST_SET_READY read 0 while a set is still
  arriving (Integration Notes, section 14.1), and the 18-cycle gap after an
  IFFT stall (Specification, section 4.3).
- The engine's unit bench holds no channel with one all-zero receive row
  0, 1 or 2 beside rows that are not zero. The coefficients of such a
  channel depend on the order of the forward pass (Specification, section
  2.1). The RTL matched the model bit for bit on 648 such subbands in a
  probe simulation that is not part of the repository.
- The accuracy bounds of Specification section 3 are taken from the
  accuracy script's random channels of five spreads of singular values, and
  are not proven.
- With the 12-bit estimate and coefficient formats, the model receiver
  lost indices in one of 14 draws of the condition sweep at a channel
  condition number of 12 and in eight at 14, and in none at 10
  (Specification, section 2.4).
- At power-up the report reset must stay low until 214.3 ns after the core
  reset falls (Specification, section 8.5). The reset check covers the
  three resets asserted together at power-up.
- The clock tree has 1,183 buffers against 1,070 in release 1.0 and 1,439
  in release 1.2. The gated registers of release 1.1 lie far apart and need
  leaves of their own, and no placement step groups them; that was not
  tried.
- The 47 clusters that cover the standard-cell area come from a heuristic
  cover, not a proven minimum. make spare-cells judges an open output
  reachable from the Metal2 tracks over it; an off-track via with a jog,
  which the router can also use, is not counted, and minimum-area rules of
  the access are not checked.
- One enable term of the estimate writer's control gate is implied by the
  others in every reachable state and is kept; no test can catch it
  (Specification, section 11.3).
- Eleven mutants over two draws (seeds 1 and 2) survive (run record Mutant
  Survivors). Each was argued to change no output under legal inputs, but
  none was proved. Sign-off's draw on the RTL of release 2.0 left the four
  survivors of the base and none in the flag logic, whose 21 hand-written
  faults the unit bench of tests/unit/regs catches.
- The sign-off record (runs/signoff.csv) of all three configurations was
  written by whole runs with --record on the final 2.3 layouts, which the
  release code commit (f1621bf) holds; the release run compared its figures
  with that record.

## Building and checking

The project needs the machine's installed tools: `signoff` (the sign-off
command, which judges every check of the block), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and the synthesis,
layout, simulation and equivalence tools named in Koloa-THP Flow Tools
(tools/), with the step that each one runs. The pattern generator also
needs the PyPI package python-sat (requirements.txt), which `make atpg`
installs when it is missing. `GRADE=160` runs a check or
report at the 160 MHz grade; the default is 140. `PRODUCT=koloa_thp_sq`
runs a target for the derivative (flow/products/koloa_thp_sq.mk); the
default is koloa_thp at both grades (flow/products/koloa_thp.mk).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock and design checks of both grades, the testbench, coverage and mutants, the unit benches, the cell list test, and the flow through global placement with its placement, floorplan, equivalence and early sign-off checks of both grades; .ci/run runs these targets one by one and adds the scan shift and reset checks and the STIL chain read-back of the placed netlist, the pattern generator on its unit netlist, and the memory test's failing cases and mutants |
| `make place` | synthesis, floorplan, scan insertion and global placement |
| `make final` | clock tree, routing, fill and GDS from the placed design |
| `make signoff` | everything from a clean checkout to GDS, a whole sign-off run of koloa_thp with every own check, and a whole run of koloa_thp_160 with the own checks that follow the clock |
| `make PRODUCT=koloa_thp_sq signoff` | the same for the derivative: its layout in build/koloa_thp_sq, a whole sign-off run of koloa_thp_sq and every own check |
| `make release-2-3` | the release run of release 2.3: both products side by side, each from RTL to GDS with its final DEF held to the MD5 of its record run (`make layout-same`), `signoff` with sign-off's release bars in func, shift and capture and every own check, and the failing cases of the scan test and of the memory test (`make scan-test-fails`); logs in build/release. The release targets of releases 2.0 to 2.2 run at their own commits (section Release 2.3) |
| `make unit-mbist`, `make unit-mbist-fails`, `make mbist-mutants` | the memory test's fault-injection bench (420 faults in the ten macros), its failing cases, and 36 mutants of the new RTL against it; all three run in CI |
| `make mbist-gate`, `make mbist-gate-fails`, `make mbist-sample`, `make power-mbist` | the memory test on the product's final netlist at the grade's clock, its failing cases (array faults and tied macro pins, each diagnosed at its macro), 40 memory-blocked faults of the pattern generator's list injected into it, and the power of a memory-test run |
| `make atpg`, `make stil`, `make patterns` | the stuck-at patterns and fault classes of the final netlist, the STIL protocol, chains and patterns read back against it, and the gate-level check of every pattern; `make atpg-fails`, `make stil-fails`, `make patterns-fails` and `make patterns-untestable-fails` are their failing cases |
| `make PRODUCT=koloa_thp_sq grt-report` | the layout through global route in a folder of its own, with its path groups, congestion, wire length and tree, to judge a floorplan; MACRO_PLACES, PIN_PLACES and SPARE_PLACES can name another arrangement |
| `make routed-picture`, `make routed-pictures-beside` | the picture of the routed layout of the product, and both products' pictures at one scale |
| `make handoff` | the hand-off views of every grade and mode in build/handoff, their read-back and their comparison with the signed-off layout |
| `make check-views`, `make check-views-layout`, `make check-views-fails` | the read-back alone, the comparison with the signed-off layout alone, and both on copies of the views with one fault each |
| `make own-checks-fails` | the negative cases of the own checks, each on a broken copy of its input, the hand-off views and the LEF included |
| `make grade-paths`, `make closure-paths` | the worst path of every endpoint by path group, and the five worst paths of each class, after a whole sign-off run |
| `make unit-cells`, `make unit-power` | cells and registers by unit, and workload power by unit |
| `make power-idle`, `make clock-gates` | power with every port idle, and each clock gate's place, branch and enable slack with the tree cells by kind, levels and leaves |
| `make spare-cells`, `make spare-grid`, `make lef-same` | the spare clusters and revision ties in the final views, their open outputs reachable; the regeneration of their places; the hand-off LEF against release 1.2's |
| `signoff run signoff/koloa_thp_extra_drc.toml --only drc --out build/signoff/drc_extra` | the kit's extra DRC rules on the final layout, in a run of its own, after `make signoff`; signoff/koloa_thp_sq_extra_drc.toml does the same for the derivative |

Build results go to build/, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| design.json, design_160.json | the design descriptions of the 140 MHz and 160 MHz grades: sources, clocks and the bench list |
| rtl/ | SystemVerilog RTL, one module per file, listed in rtl/files.f |
| tb/, tests/ | the top-level testbench (lifted from the lock for release 2.3, which changed the lines that its register map moved), its case generator and locked cases, the unit benches with the memory test's fault-injection bench (tests/unit/mbist) and the references of the own checks |
| model/ | the bit-accurate reference model, the model receiver, the condition sweep and the engine's error against the exact factorization (Specification, sections 2.4 and 3) |
| constraints/ | SDC files of the modes func, shift and capture, of the 160 MHz grade and of each product's layout flow |
| flow/, scripts/ | layout scripts, the approved cell list script, the project's own checks, the scan test (scripts/atpg.py and scripts/atpg/, the pattern generator; scripts/stil.py; scripts/pattern_sim.py) and the gate-level memory test (scripts/mbist_gate.*); flow/products holds each product's settings and flow/sq the derivative's macro, pin and spare places, margins and floorplan targets |
| tools/ | the synthesis script, the make include of the tools and their versions |
| signoff/ | the sign-off configurations of both grades and of the derivative, their shared part and locked limits, and the extra DRC runs |
| doc/ | specification, interface, integration notes and design review |
| runs/ | the table of runs, a record of each run that decided something, and the layout pictures |
