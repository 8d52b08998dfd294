..
   -----------------------------------------------------------------------------
   19_spare_cells.rst    Spare clusters, revision ties and their layouts
   -----------------------------------------------------------------------------

=======================================
Run 19: Spare Cells and Revision Ties
=======================================

1. Change
=========

Release 1.2 adds 51 spare clusters and takes ID[7:0] from tie-cell pairs, as
the Koloa-THP Specification, section 10.5, describes. The RTL holds them as
kit-cell instances (thp_spare_cluster, thp_spare_set, thp_rev_ties), not as
cells added at the floorplan. Sign-off's equiv check compares the final
netlist register by register with files.synth, so a spare flip-flop that
only the layout held would be a register without a partner there. This was
decided from sign-off's description of the check, and the variant with
cells added at the floorplan was not run. With the cells in the RTL, equiv
compared all 6,597 registers of the final layout, the spare flip-flops
included, and passed on every layout below. The rtl check compared 6,546
registers: the 51 spare flip-flops, kit cells in the RTL whose Q reaches no
output with scan_en low, are not among its registers, and it passed with
every compare point proved (release 1.1 left 10 of 21,987 to random
cycles).

Sign-off's testbench, coverage and mutant checks passed on the new RTL
before any layout, and again in the whole run of the final layout (17 of 17
bench items, 100% of lines, 99.4% of branches, 96.7% of the mutants and 85%
of the control mutants caught). The register unit bench and the top-level smoke
bench read ID as 0x4B545001.

2. Places
=========

flow/spare_grid.py places the clusters. A first version put them on a
diamond lattice and moved each point under a macro to the nearest free
place; it needed 57 clusters (10,963 um2). A greedy cover of the area needed
79. The version kept gives the channels between the SRAMs of a pair two
clusters each, puts a lattice of pitch 190 um over the rest (8 um below the
198 um reach, so that snapping to sites and rows leaves no hole), fills any
sample still out of reach and drops redundant clusters: 47 clusters cover
the area, the largest sampled distance is 197.1 um, and the four unit
clusters bring the set to 51 (9,809 um2).

3. Layouts
==========

Each layout was built from the RTL of commit bb0258d through the ECO, with
the flow commits named below. Setup and hold in the first two rows are the ECO's own
reading of the routed database (eco_figure), the rest sign-off's.

============================== ========= ========= ========= ========== ==========
Layout                         Power     Setup     Hold      Core tree  Cell area
                                                             buffers    (um2)
============================== ========= ========= ========= ========== ==========
release 1.1 (run 18)           40.18 mW  +0.658 ns +0.029 ns 1,126      821,666
spares, no setup margin        not read  +0.120 ns +0.012 ns 1,168      not read
spares, +0.55 ns in every      41.24 mW  +0.979 ns +0.014 ns 1,325      849,950
repair
spares, +0.55 ns after the     40.86 mW  +0.937 ns +0.024 ns 1,264      842,852
tree only
u_rpt_fifo cluster on the      40.59 mW  +0.825 ns +0.022 ns 1,354      850,250
FIFO's core side (final)
============================== ========= ========= ========= ========== ==========

The core tree buffers are those that the tree builder reports for the core
clock in the tree stage's log.

* The first layout stopped in the tree stage: the AXI tree now started with
  three root buffers, and the step that delays the AXI root expected one.
  Commit dc55bd0 puts the delay buffer ahead of every root, at their middle.
* Its setup read +0.120 ns, below the specification's +0.5 ns. The worst
  path, u_factor.op_loc_y[2] to u_factor.u_cordic.y[22], ran through a
  sg13g2_nor3_1 placed 360 um from its two loads (0.104 pF, 2.0 ns of slew,
  1.66 ns of delay). The flow's repairs had no setup margin, so a path with
  positive slack was never mended. Commits 459d8c7 (the flow's setting)
  and dc55bd0 (placement repair and ECO) set the margin to +0.55 ns.
* With that margin in the placement repair too, sign-off passed, but the
  workload power read 41.24 mW, above the 41.0 mW bar. Of the 1.06 mW
  added, 0.74 mW was the core tree (199 more buffers) and 0.32 mW the 51
  spare flip-flops; the placed estimate lies far below the routed slack, so
  that repair sized and buffered 18,000 um2 of cells that the routed design
  did not need. Commit 12b93db leaves the placement repair without margin
  and keeps +0.55 ns after the tree and in the ECO.
* That layout passed sign-off with --record (runs/signoff.csv renewed in
  commit 3dd4a71) and every own check, make spare-cells included, and a
  release run of 3dd4a71 passed too. Its u_rpt_fifo cluster, though, stood
  at the middle of the whole FIFO, 119 um from the median of the FIFO's
  core-clock registers, and the region asked for is the FIFO's core side.
  Commit bf1a7e2 moves that cluster to the median of those registers in
  release 1.1 and makes make spare-cells judge it against them.
* The layout with the moved cluster (final) passed sign-off with --record
  (commit 1cfc74d) and every own check. Its core tree has 90 more buffers
  (1,083 leaves against 993), yet the tree takes less power (9.08 mW against
  9.32 mW), and the workload power fell to 40.59 mW. Setup fell to +0.825
  ns, now on an SRAM read (u_fbb.u_macro to u_fbb.rd_data[21]), and the
  hold buffers rose from 1.63% to 2.46% of cell area.

4. Power of the spare set
=========================

From sign-off's per-instance power of the final layout, the 51 spare
flip-flops take 0.316 mW at their clock pins, and the 714 other spare cells
only leakage (0.13 uW in all). The clock tree took 9.08 mW against 8.95 mW
in release 1.1 and has 1,439 buffers against 1,216 (tree, SRAM branch and
delay buffers). On the layout of 3dd4a71 a trace of each spare flip-flop's
clock found only 7 buffers that serve nothing but a spare flip-flop; the
spare flip-flops share their leaf buffers with core registers. The root
tree grew from 424 buffers in release 1.1 to 558 and 538 in the last two
layouts, with leaves of 5 and 6 registers where release 1.1 had 7 and 8,
and the leaf count moved by 90 between two layouts that differ in one
cluster's place. The growth follows the placement as much as the spare
set, and its cause in the tree builder was not found.

5. Routing and engine region
============================

Global routing of the final layout ended with one overflowing gcell edge
(Metal2, vertical), against 29 in release 1.1, and the tightest area at 97%
of what detailed routing can fill (93% in release 1.1), at (417.6, 1281.6) um
in the engine. Detailed routing ended with no violation. The block's worst
setup path, +0.825 ns, is an SRAM read (u_fbb.u_macro to
u_fbb.rd_data[21]); the engine's worst, u_factor.word[1] to
u_factor.rot1_wr_data[45], has +0.861 ns.

6. Kit's extra DRC rules on release 1.1
=======================================

Before the layouts above, the kit's extra rules were run once on the final
layout of release 1.1 (signoff/koloa_thp_extra_drc.toml, --only drc, its own
--out), to learn their time and markers: 862 KLayout rules ran in 892 s with
-j 4 and found no marker. Commit b27e12b moved the setting that left them
out of the block's configuration into that separate file, so every whole
run without --release now runs them as well: the three whole runs with
--record above ran the 862 rules and found no marker. The run of their own on the
final layout of release 1.2 is in the run record Release 1.2 Sign-Off.

7. Not done
===========

* Clusters were not placed by a proven minimum cover; 47 is what the
  generator found.
* The spare flip-flops' share of the scan test (capture) was not generated,
  as for the rest of the block.
