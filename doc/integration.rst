============================
Koloa-THP Integration Notes
============================

1. Block
========

``koloa_thp`` is a hard block on IHP SG13G2 with three clocks, three
asynchronous resets and four streams. Release 2.0 has two speed grades, 140 MHz
and 160 MHz, on one layout (section 11). Release 2.3 adds a memory test of the
ten SRAMs, which software starts over AXI4-Lite (section 14). Its ports and
registers are given in the Koloa-THP Interface Specification. This note gives what the chip must
provide around the block and what is handed over.

2. Clocks
=========

2.1 Clock sources
-----------------

The block needs the three clocks in the table below, at the frequencies of
the speed grade at which the chip runs it (section 11). Each must run while
its reset is asserted.

============ ============ ================== ================== =========================
Port         SDC clock    140 MHz grade      160 MHz grade      Source
============ ============ ================== ================== =========================
clk          core_clk     140 MHz (7.142 ns) 160 MHz (6.25 ns)  core clock source
s_axi_aclk   axi_clk      70 MHz (14.284 ns) 80 MHz (12.5 ns)   divided by two from the
                                                                source of clk
rpt_clk      rpt_clk      125 MHz (8.0 ns)   125 MHz (8.0 ns)   return link, asynchronous
============ ============ ================== ================== =========================

2.2 Phase of s_axi_aclk
-----------------------

The block times all paths between core_clk and axi_clk as a single-cycle path
of one core period, 7.142 ns or 6.25 ns by grade. This holds only if
s_axi_aclk and clk keep a fixed phase at the block's ports, in both grades:

* every rising edge of s_axi_aclk coincides with a rising edge of clk, so that
  s_axi_aclk rises with every other clk edge,
* the arrival of s_axi_aclk at its port differs from the arrival of clk at its
  port by at most 0.20 ns, early or late, at all corners.

The block's constraints add 0.20 ns to the setup and hold uncertainty of all
paths between the two clocks and are met with that margin. The limit is the
same 0.20 ns at 80 MHz. The chip's clock tree must meet the arrival limit, and
the integrator must add it as a chip-level constraint between the two clock
ports.

3. Resets
=========

The three resets are active low and asynchronous at the ports. Each is
synchronized to its own clock inside the block, which both asserts and
releases it on an edge of that clock. The resets may be asserted and released
in any order, alone or together.

The minimum low time of each reset is given in the table below, in
nanoseconds and the same in both speed grades. Its derivation is in the
Koloa-THP Specification, section 8.4, and a shorter pulse is not supported.

=============== ==================== ========== ================ ================
Reset           Clock that must run  Minimum    140 MHz grade    160 MHz grade
                                     low time
=============== ==================== ========== ================ ================
rst_n           clk                  14.3 ns    2 core cycles    2.29 core cycles
s_axi_aresetn   s_axi_aclk           229 ns     16 AXI cycles    18.3 AXI cycles
rpt_rst_n       rpt_clk              16 ns      2 rpt_clk cycles 2 rpt_clk cycles
=============== ==================== ========== ================ ================

All three resets must be asserted together at power-up, and rpt_rst_n must then
stay low until at least 214.3 ns after rst_n falls in either grade (30 core
cycles at 140 MHz). The core outputs (sym_ready and the ifft_* outputs) are
undefined until 30 core cycles after rst_n falls, so the framer and the IFFT
must ignore them until then. The core reset closes the AXI and report ports
before it resets the core and waits for their answers. The report answer
arrives in time while rpt_clk runs at 43.1 MHz or faster at 140 MHz, and at
49.3 MHz or faster at 160 MHz. With a slower or stopped rpt_clk the core reset
is forced 30 core cycles after rst_n falls. Below 23.4 MHz at 140 MHz, or 26.7
MHz at 160 MHz, the report port can then still be open when the core reset
starts, and any beat that enters the report FIFO meanwhile is cleared with it.

The effect of each reset alone, its outcome against a transfer in flight and
the streams that it makes hunt for framing are given in the Koloa-THP
Interface Specification, section 6.3. A core reset makes the symbol and report
streams hunt, so the block accepts symbols after it only when the return link
has sent the rpt_last that ends the hunt and then a whole estimate set, and
the engine has finished that set.

4. Pin Order
============

The pins are placed by the layout flow, in the order of the port lists of the
neighbouring blocks. The edges, layers and the order along each edge are given
in the table below. A bus runs from bit 0 upwards.

====== ======== ================ ==============================================
Edge   Layer    Direction        Pins in order
====== ======== ================ ==============================================
West   Metal3   south to north   sym_data[0] to sym_data[47], sym_last,
                                 sym_valid, sym_ready, then ifft_data[0] to
                                 ifft_data[127], ifft_last, ifft_valid,
                                 ifft_ready
North  Metal4   west to east     s_axi_aclk, s_axi_aresetn, s_axi_awaddr,
                                 s_axi_awvalid, s_axi_awready, s_axi_wdata,
                                 s_axi_wstrb, s_axi_wvalid, s_axi_wready,
                                 s_axi_bresp, s_axi_bvalid, s_axi_bready,
                                 s_axi_araddr, s_axi_arvalid, s_axi_arready,
                                 s_axi_rdata, s_axi_rresp, s_axi_rvalid,
                                 s_axi_rready, then rpt_clk, rpt_rst_n,
                                 rpt_data, rpt_valid, rpt_last, rpt_ready
South  Metal4   west to east     clk, rst_n, scan_en, test_mode, scan_in,
                                 scan_out
====== ======== ================ ==============================================

The symbol pins are centred on the input buffer channel at a pitch of
1.68 um, and the IFFT pins are spread at 2.10 um between the centres of the
two rotation channels. The AXI pins are centred on the logic band and the report pins on
the macro column, at a pitch of 2.88 um, as are the south pins. The framer
and the IFFT should be placed beside the west edge in the same order, to keep
the wide buses short.

make handoff writes the pin order of the final layout to koloa_thp_pins.txt
with scripts/pin_order.py, which reads 6_final.def. Each line gives a port,
its edge, layer, centre and place along the edge, counted south to north on
the west edge and west to east on the north and south edges. The same script
reads the table above and fails the hand-off where the layout differs from it
in edge, layer or order. A change of pin order must therefore be made in this
table and in the layout flow's list of pin places (flow/pin_places.csv)
together.

5. Neighbours
=============

Each neighbour must behave as given in the table below.

================= ==================================================================
Neighbour         Requirement
================= ==================================================================
Framer            sends symbols of exactly 256 words with sym_last on word 255,
                  keeps sym_data and sym_last stable while sym_valid is high and
                  sym_ready is low, tolerates sym_ready low in any cycle and
                  for as long as no coefficient set is active or the memory
                  test runs, and accepts the loss of framing after a core
                  reset that the Koloa-THP Interface Specification, section
                  6.3, gives
IFFT              accepts 256-beat symbols marked by ifft_last, and takes the
                  first beat after a core reset as subcarrier 0, because a symbol
                  cut by the reset ends without ifft_last
Return link       sends sets of exactly 1024 beats in the order of the Koloa-THP
                  Interface Specification, section 3.3, with rpt_last on beat
                  1023, tolerates rpt_ready low for as long as the estimate
                  buffer is full, either side is in reset or the memory test
                  runs (up to 0.70 ms, section 14.3), and accepts the loss
                  of framing after a core or report reset that the Koloa-THP
                  Interface Specification, section 6.3, gives
AXI master        uses 32-bit aligned accesses with AxPROT ignored, raises
                  s_axi_awvalid and s_axi_wvalid without waiting for a ready,
                  because the slave waits for both, and accepts that an access
                  not yet accepted is held off while the core is in reset
Test controller   runs the scan test of section 9 from one 25 MHz tester clock,
                  never pulses rpt_clk in the capture cycle of clk and
                  s_axi_aclk, and holds scan_en and test_mode low in operation
================= ==================================================================

Chains 0 to 5 shift on clk, chain 6 on rpt_clk and chain 7 on s_axi_aclk.
Section 9 gives the scan test protocol, the pin states of test and the chain
lengths.

6. Hand-off Views
=================

The views in the table below are built from a clean checkout by make handoff,
from the database after the layout ECO, and make handoff then reads them back
(section 7.4). Up to release 2.1 they were written to build/flow/results
beside the synthesized netlist. From release 2.2 the views of each product are
written to a folder of their own, build/handoff for koloa_thp and
build/koloa_thp_sq/handoff for the derivative, apart from the signed-off GDS
and DEF (6_final.gds and 6_final.def in build/flow/results) that sign-off
reads. The GDS, DEF and netlist of the hand-off are named for the top cell,
as every other view is. The test protocol and patterns are written to a
folder of their own as well (section 9.3). No view is kept in the
repository. The views of release 1.3 were written in the same way from the
database of the metal-only change rev2 (section 10.3), and are built from a
checkout of commit 0b91d75. make signoff builds the views too, because the
sign-off run depends on the hand-off.

Release 2.0 is one layout for both speed grades (section 11). Its GDS, LEF,
netlist, SPEF, DEF, pin order and cell-list script serve both grades, and so
do the test protocol and patterns of release 2.2 (section 9.3), because the
test runs at 25 MHz in either grade. The Liberty models and the SDC files
are written for each grade, mode and corner from the constraints of that
grade, and the names of the 160 MHz files carry _160. The models of shift
and capture stand beside those of func from release 2.2. The table below
names the grade of each file in build/handoff, where CORNER is slow, typ or
fast.

================ ================================ ======= ================ ==============================
View             File                             Grade   Corner or mode   Written by
================ ================================ ======= ================ ==============================
GDS              koloa_thp.gds                    both    none             GDS step of the ECO variant
LEF abstract     koloa_thp.lef                    both    none             write_abstract_lef,
                                                                           flow/handoff.tcl
Liberty model    koloa_thp_slow.lib               140 MHz slow             write_timing_model,
                 koloa_thp_typ.lib                140 MHz typ              flow/handoff.tcl, one corner
                 koloa_thp_fast.lib               140 MHz fast             a session
                 koloa_thp_160_slow.lib           160 MHz slow
                 koloa_thp_160_typ.lib            160 MHz typ
                 koloa_thp_160_fast.lib           160 MHz fast
                 koloa_thp_shift_CORNER.lib       140 MHz shift at each    as the models of func
                                                          corner
                 koloa_thp_capture_CORNER.lib     140 MHz capture at each
                                                          corner
                 koloa_thp_160_shift_CORNER.lib   160 MHz shift at each
                                                          corner
                 koloa_thp_160_capture_CORNER.lib 160 MHz capture at each
                                                          corner
Netlist          koloa_thp.v                      both    none             write_verilog,
                                                                           flow/handoff.tcl
SPEF             koloa_thp_slow.spef              both    slow, C x 1.12   extract_parasitics,
                 koloa_thp_typ.spef               both    typ, C x 1.00    flow/handoff_spef.tcl
                 koloa_thp_fast.spef              both    fast, C x 0.88
DEF              koloa_thp.def                    both    none             ECO stage
SDC              koloa_thp_func_CORNER.sdc        140 MHz func at each     write_sdc,
                                                          corner           flow/handoff_sdc.tcl
                 koloa_thp_shift_CORNER.sdc       140 MHz shift at each
                                                          corner
                 koloa_thp_capture_CORNER.sdc     140 MHz capture at each
                                                          corner
                 koloa_thp_160_func_CORNER.sdc    160 MHz func at each
                                                          corner
                 koloa_thp_160_shift_CORNER.sdc   160 MHz shift at each
                                                          corner
                 koloa_thp_160_capture_CORNER.sdc 160 MHz capture at each
                                                          corner
Pin order        koloa_thp_pins.txt               both    none             scripts/pin_order.py
Cell-list script cell_list.py                     both    none             copy of scripts/cell_list.py
================ ================================ ======= ================ ==============================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C), with the SRAM views of the kit at 125 C, 25 C and -55 C.
The kit's extraction rules hold one nominal RC model. Sign-off times the slow
corner with 1.12 times its capacitance and the fast corner with 0.88 times,
so each SPEF is extracted in the same way from 6_final.def, and each Liberty
model is written from the SPEF of its own corner. A model is written in a
session that loads only its own corner, because with several corners loaded
the fast model takes the slow clock-to-output delay.

The netlist holds the antenna diodes (sg13g2_antennanp) of the layout, 43 in
the final layout of release 1.2, because the SPEF names their pins, and leaves
out filler and tap cells. The layout flow's own 6_final.v leaves the diodes
out, and read with the SPEF it annotates the nets that carry one only in part.

The Liberty models of each grade and mode are made from a copy of that grade's
mode constraints without the boundary driving cell, because that cell names
the slow library and would be counted into every arc at the other corners. The
integrator must apply the clock phase limit of section 2.2 at the chip level,
because no block view can carry it. Metal fill is not part of the hand-off
(section 8).

7. Timing Views
===============

7.1 Port Budgets
----------------

The port budgets of the block count from the mean clock arrival at the port
registers, as sign-off counts them. The mode constraints name a reference
register of each clock, the one whose clock arrival lies nearest the mean,
and give each port delay from its clock pin. The timer takes the late clock
arrival at that pin for a -max delay and the early arrival for a -min delay.

A chip tool has no view of that register, so each hand-off SDC gives every
port delay from the clock edge at the block's clock port instead. The
reference arrival is added to an input delay and taken off an output delay.
The arrivals depend on the clock tree, so an SDC holds only for its own
corner and for the layout that it was written from. The table below gives
the arrivals of the final layout of the run record Release 1.1 Sign-Off, as
the hand-off SDC files of that run give them.

========== ========== ================ ================
Clock      Corner     Late arrival     Early arrival
========== ========== ================ ================
core_clk   slow       1.855 ns         1.640 ns
core_clk   typ        1.189 ns         1.039 ns
core_clk   fast       0.796 ns         0.694 ns
axi_clk    slow       1.837 ns         1.636 ns
axi_clk    typ        1.146 ns         1.018 ns
axi_clk    fast       0.772 ns         0.684 ns
rpt_clk    slow       0.534 ns         0.466 ns
rpt_clk    typ        0.339 ns         0.294 ns
rpt_clk    fast       0.228 ns         0.197 ns
========== ========== ================ ================

The symbol input budget of 2.9 ns therefore appears in
koloa_thp_func_slow.sdc as an input delay of 4.755 ns (-max) and 1.640 ns
(-min). Each hand-off SDC also holds the clocks, uncertainties, derates, case
analysis, boundary driver and load, and the exceptions of its mode, which name
pins of the hand-off netlist. It reads in a plain OpenROAD session with the
hand-off netlist, the SPEF of its corner and the kit's libraries, without the
sign-off command's own Tcl file.

7.2 Liberty Models
------------------

Each model holds one mode. The models koloa_thp_CORNER.lib hold func, and
from release 2.2 koloa_thp_shift_CORNER.lib and koloa_thp_capture_CORNER.lib
hold the test modes. The 160 MHz grade and koloa_thp_sq name theirs in the
same way (koloa_thp_160_shift_slow.lib, koloa_thp_sq_capture_fast.lib).

The library inside each model is named for the cell, the mode and the
corner, in both grades (koloa_thp_capture_slow, koloa_thp_sq_shift_typ).
The func models keep their file names, but from release 2.2 their libraries
carry the mode as well (koloa_thp_func_slow, which was koloa_thp_slow up to
release 2.1). A chip flow that names the library, in a link path for
example, must follow the new name. The shift and capture models differ from
each other by only 0.2 to 0.3 ps at the table points, so the library name
is the practical guard against a model handed over for the wrong mode, and
a chip flow should check it.

The delay arcs of the models carry no on-chip variation, so the chip must
apply the block's derates to the model instance as to any cell (0.95 early
and 1.05 late on cell delays). scan_en and test_mode are held by case
analysis at the values of their mode (Koloa-THP Specification, section 9)
and have no arcs. In the func models the unread inputs (s_axi_awaddr[1:0],
s_axi_araddr[1:0], rpt_data[2:0] and rpt_data[18:16]) and the constant
outputs s_axi_bresp and s_axi_rresp have no arcs either.

The capture models time the three clocks at 40 ns in step. They cannot
carry the two capture procedures of section 9.1, so a chip timed with them
must still keep rpt_clk out of the capture cycle of clk and s_axi_aclk.

write_timing_model leaves out exceptions with -to or -through. The reset ports
are bounded inside the block by a set_max_delay of one core period of the grade
to the first synchronizer stage, and the models give them a plain setup and
hold arc against their clock instead. The resets are asynchronous (section 3),
and the chip must not time them as synchronous inputs.

7.3 Model Tolerance
-------------------

Each model is written by the layout tool's timer from the flat block with
the corner's SPEF, one corner a session (section 6). Its arcs are tables:
setup and hold against the clock port's and the data port's transition,
clock-to-output against the clock port's transition and the load outside.
At a table point the model holds a timing of the flat block, so the model
and the flat block can be compared there without any interpolation, and
their difference has three sources.

1. Rounding. The read-back prints port slack to 0.1 ps and the model gives
   its values to 0.01 ps, so a model that holds the flat block's timing
   agrees with it to within 0.11 ps.
2. Timer. The layout tool's timer and sign-off's (OpenROAD) differ slightly
   on the same netlist and parasitics. In release 1.0 the largest, the hold
   check of sym_data[43] at the slow corner, came from an a22oi gate on the
   early path, to which the two gave a different output slew. The difference at each port is measured,
   not bounded, by timing the flat block in both (the timer term).
3. Late clock-to-output arcs. The model writer gives every late
   clock-to-output arc a constant surplus over the flat block, the same at
   every point of the table (up to 2.5 ps at the slow corner). Its cause
   inside the writer was not found. It makes the model pessimistic for
   setup, never optimistic.

The tolerance between a model and the flat block at the table points is
therefore 0.11 ps against the layout tool's timing for every input arc and
every early output arc, on both sides, and 0.11 ps on the optimistic side
for the late output arcs. Against sign-off's timer the timer term adds to
it. The read-back (section 7.4) checks this at all three corners, and a
model whose setup constraints at one input are 1 ps short fails it.

Off the table points a chip tool interpolates between table steps, and the
driver outside sees the whole port net lumped on the model pin, where in the
flat block part of it lies behind the wire's resistance. No bound of that
difference is derived here. The read-back reports it under the hand-off SDC
(a sg13g2_buf_4 drives each input, 20 fF loads each output), and it fails
where it turns a pass into a miss or a miss into a pass. The table below
gives the figures of the final layout of the run record Release 1.1
Sign-Off.

======== ============ ================ ========================================
Corner   Late output  Timer term       Model against flat block, hand-off SDC
         surplus
======== ============ ================ ========================================
slow     2.5 ps       -5.7 to +0.9 ps  -36.1 ps (scan_in[3] setup) to +35.2 ps
                                       (scan_in[3] hold), net 738 ohm, 175 fF
typ      1.8 ps       -2.6 to +1.0 ps  -32.2 ps (scan_in[3] setup) to +26.5 ps
                                       (scan_in[3] hold), 156 fF
fast     1.2 ps       -1.0 to +0.2 ps  -23.7 ps (scan_in[3] setup) to +19.0 ps
                                       (scan_in[3] hold), 123 fF
======== ============ ================ ========================================

The large differences under a driver are all at inputs with long port nets
(sym_data, sym_last, scan_in), and their sign makes the model optimistic for
hold at those inputs. A chip that drives them with a weak cell or a long wire
of its own should time those ports on the netlist with the SPEF of the
corner, or keep the margin of this table on their hold checks.

7.4 Read-back
-------------

make handoff ends with scripts/check_views.py, which reads the LEF, the models
of every mode, the netlist, the DEF, the SPEF and the SDC files, and fails
where they disagree. It checks the items in the table below.

============================= ===================================================
Views                         Check
============================= ===================================================
Netlist, LEF, DEF, Liberty    every port present with the same direction and
                              width
LEF, DEF                      LEF size equal to the die, each LEF pin on the
                              layer and at the place of its DEF pin, VDD and VSS
                              on TopMetal2 as power and ground
SDC, netlist                  every port given a delay, a clock or a case value
SDC, netlist, SPEF            port slack read from the hand-off views alone
                              within 0.1 ps of that under the mode's own
                              constraints on the layout, in every mode at every
                              corner
Liberty, SDC                  setup and hold arcs on every timed data input and a
                              clock-to-output arc on every timed data output,
                              against the clock of the port in the SDC
Liberty, SDC, SPEF            port slack of the model inside a wrapper at its
                              table points within the tolerance of section 7.3
                              of the flat block as the layout tool times it;
                              under the hand-off SDC, with its budget and the
                              chip's derates, never negative where the flat
                              block passes, never positive where it misses
Liberty                       library named for the cell, the mode and the
                              corner of its file
DEF, pin order                the order of section 4
GDS, DEF, netlist             the signed-off layout: an XOR of every GDS layer
                              with the signed-off GDS empty and its texts the
                              same, the DEF and the netlist equal line for
                              line, each but for the top cell's name
============================= ===================================================

The port slack under the mode's own constraints comes from a session that
reads the layout as sign-off does: the final DEF, the corner's SPEF, the
committed mode SDC with the sign-off command's Tcl file, one corner at a
time. It is not taken from a sign-off report. make check-views-fails breaks a
copy of each view in turn (a LEF pin moved, VDD made a signal pin, a setup arc
removed, an output made an input, a clock-to-output arc 5 ns longer, the setup
constraints of one input 1 ps short, a bus one bit short in the netlist, two
DEF pins swapped, an output delay removed, and from release 2.2 a capture
model handed over as the shift model, once with its own library name and
once with the library renamed as well) and fails unless the read-back
rejects every copy.

The GDS and DEF are compared with those that the product's sign-off
configuration reads, and the netlist with the final netlist of the layout
flow (scripts/same_layout.py). That netlist leaves out the antenna diodes, so
the hand-off netlist may differ from it by them alone, and each of them must
be a diode of the final DEF on the same net. make check-views-fails also
moves one Metal2 shape of the GDS by a site, renames one instance of the
netlist and moves one cell of the DEF by a site, and fails unless the
comparison rejects every copy.

8. Metal Fill
=============

The block is handed over without metal fill, and the kit's density rules
were not run on it. Its rows are filled with filler cells, but no layer holds
density fill, and the density of its layers was not measured. The chip's fill
must therefore be inserted into the block's area on the merged GDS and bring
every layer within the kit's density rules, in windows that cross the block's
edge too. The abstract obstructs every layer from Metal1 to TopMetal2 over
the whole die, so the chip routes no wire over the block, and a fill step
that works from the abstract inserts nothing there.

The table below lists what the chip's fill must allow for inside the block.

==================== ============================ ==========================================
Object               Layers                       Requirement
==================== ============================ ==========================================
SRAM column          Metal1 to Metal4             no fill inside the ten SRAM outlines,
                                                  which the SRAM abstract obstructs on
                                                  these layers (x 704.32 to 1300.80 um,
                                                  y 22.68 to 1650.48 um)
Signal wiring        Metal1 to Metal5             fill at the kit's spacing from every wire
Power grid           Metal1 rails, Metal5 over    fill at the kit's spacing, and no fill
                     the SRAMs, TopMetal1,        that joins the VDD and VSS straps
                     TopMetal2
Supply pins          TopMetal2                    VDD and VSS stripes of 2.2 um across the
                                                  full width, every 75.6 um: no fill on
                                                  them, and room for the chip's vias
Signal pins          Metal3 (west), Metal4        no fill on a pin or in the path of the
                     (north, south)               chip's wire to it
==================== ============================ ==========================================

The block's timing was signed off without fill. The coupling capacitance that
fill adds was not analysed, and the hand-off SPEF does not include it.

A drc run of sign-off with the kit's extra rules enabled
(signoff/koloa_thp_extra_drc.toml) ran 862 KLayout rules on the final layout
of release 1.2 and found no marker (run record Release 1.2 Sign-Off). It
checks no density either, and it does not look inside the SRAM macros.

9. Scan Test
============

Every flop of the block is a scan flop (sg13g2_sdfrbpq) on one of eight
chains. Each chain holds the flops of one clock only, so no chain has a
lockup latch, and each ends on a flop cleared by its domain's reset, so that
scan_out is known after reset in operation. The table below gives the chains
of the final layouts of releases 2.0 and 2.1, from the layout flow's chain
report of each. The lengths can change with each placement, so the test
protocol of the layout handed over governs.

======= ============ ============= ============ ============ ============
Chain   Scan input   Scan output   Clock port   koloa_thp    koloa_thp_sq
======= ============ ============= ============ ============ ============
0       scan_in[0]   scan_out[0]   clk          1,031        1,031
1       scan_in[1]   scan_out[1]   clk          1,031        1,031
2       scan_in[2]   scan_out[2]   clk          1,031        1,031
3       scan_in[3]   scan_out[3]   clk          1,031        1,031
4       scan_in[4]   scan_out[4]   clk          1,031        1,023
5       scan_in[5]   scan_out[5]   clk          1,030        1,038
6       scan_in[6]   scan_out[6]   rpt_clk      272          272
7       scan_in[7]   scan_out[7]   s_axi_aclk   142          142
======= ============ ============= ============ ============ ============

Releases up to 2.1 signed off only the shift and gave no patterns. From
release 2.2 capture is a mode of the constraints and of sign-off, and each
layout is handed over with its test protocol and stuck-at patterns (section
9.3). Section 10.3 gives what release 1.3 changed for scan test, section 11
what release 2.0 changed, and section 13 what release 2.2 adds.

9.1 Tester's Sequence
---------------------

The tester drives the block from one 25 MHz clock in cycles of 40 ns, with
the procedures and timing of the Koloa-THP Specification, section 11.5.1.
Inputs change at 0 ns, outputs are strobed at 25 ns, and a clock pulse is
high from 30 to 35 ns. test_mode is held high for the whole test, so each
reset port drives its domain directly and the tester controls the resets.
The test runs in the steps below:

1. Setup. One cycle with scan_en low, the resets high and no clock pulse.
2. Load. scan_en is high, and clk, s_axi_aclk and rpt_clk pulse together in
   every cycle, for 1,031 cycles on koloa_thp and 1,038 on koloa_thp_sq.
   Each chain shifts one flop at each pulse, and the shorter chains take
   filler bits ahead of their data. From the second pattern on, the same
   cycles unload the pattern before, with scan_out strobed ahead of each
   cycle's pulse.
3. Procedure. Patterns 0 and 1 are flushes, which have no procedure, so
   the next load follows at once. Every later pattern names one of three
   procedures, in which scan_en is low, the pattern's functional inputs are
   applied and its functional outputs strobed:

   * capture_core, in which clk and s_axi_aclk pulse once, together, and
     rpt_clk stays low,
   * capture_report, in which rpt_clk pulses once, alone, and clk and
     s_axi_aclk stay low,
   * reset, which takes three cycles with no clock pulse and holds the
     three reset ports low in the second.

4. Unload. The load of the next pattern, or after the last pattern a shift
   of its own.

The chip must never pulse rpt_clk in the capture cycle of clk and
s_axi_aclk. The report tree reaches its registers about 1.2 ns before the
core tree at the slow corner, and nothing bounds the arrival of rpt_clk at
its port against that of clk, so the block's constraints time no crossing
between them on one pulse. The chip's test clock control must therefore
gate rpt_clk apart from clk and s_axi_aclk. No check of the block can show
a breach of this rule in the chip, because the gate-level check of the
patterns runs without delays. In the shift all three pulse together, which
is safe because no chain crosses between clocks. In core capture clk and
s_axi_aclk must pulse together and arrive at their ports within 0.20 ns of
each other (section 2.2), because the paths between them are timed in
capture with that bound.

9.2 Pin States
--------------

The pins take the states in the table below in operation and in each step of
the test. A pulse is high from 30 to 35 ns of its cycle.

================== ========== ============= ============= ============== =============
Pin                Operation  Load, unload  capture_core  capture_report reset
================== ========== ============= ============= ============== =============
test_mode          0          1             1             1              1
scan_en            0          1             0             0              0
clk, s_axi_aclk    running    pulse         pulse         0              0
rpt_clk            running    pulse         0             pulse          0
rst_n, rpt_rst_n,  section 3  1             1             1              0 in the
s_axi_aresetn                                                            second cycle
scan_in[7:0]       any        chain data    0             0              0
scan_out[7:0]      unused     strobed       not compared  not compared   not compared
functional inputs  in use     0             pattern       pattern        pattern
functional outputs in use     not compared  strobed       strobed        strobed in the
                                                                         first cycle
================== ========== ============= ============= ============== =============

9.3 Test Views
--------------

make stil writes the test files of each layout to a folder of its own,
build/stil for koloa_thp and build/koloa_thp_sq/stil for the derivative,
beside the hand-off folder of section 6. The files are listed in the table
below, where VIEW is koloa_thp for release 2.0 and koloa_thp_sq for the
derivative. The protocol and patterns of release 2.0 serve both grades.

============================== =====================================================
File                           Content
============================== =====================================================
VIEW_protocol.stil             test protocol in STIL (IEEE 1450): the signals, the
                               timing at 25 MHz, the load and unload, the procedures
                               capture_core, capture_report and reset, the pin
                               states of test, and each chain with its scan input
                               and output, its length and its cells in order from
                               the scan input, each with its clock
VIEW_patterns.stil             the stuck-at patterns of the layout under that
                               protocol, with the expected response of each
============================== =====================================================

Each chain of the protocol names its clock port as ScanMasterClock. The
clock of its cells is given in the user keyword CellClock, which the file
declares (UserKeywords CellClock), as a clock port with the first and last
cell that it clocks, counted from the scan input. Every chain of both
layouts holds the cells of one clock, so CellClock repeats ScanMasterClock,
and no chain inverts between its scan input and output (ScanInversion 0).

The scan data of every chain in the pattern file run in shift order over
the length of the longest chain, with filler bits ahead of the data of a
shorter chain. The two flushes are load_unload calls with no procedure
after them, each marked by a comment. The header annotates the design and
the MD5 of the netlist that the patterns were made from. The files have
been read only by the project's own parser, so the tester's own reader
should be run on them before they are used.

The Liberty models and SDC files of the test modes stand in the hand-off
folder with the other views (sections 6 and 7.2).

make stil reads the protocol and the patterns back and fails where a chain
differs from the stitching of the final netlist, or where a pattern differs
from the generator's file. make patterns simulates every pattern on the
final netlist at gate level (Koloa-THP Specification, section 11.5.4). The
patterns detect single stuck-at faults in one capture at 25 MHz. They test
no delay fault and not the SRAM arrays, and their coverage is given in the
Koloa-THP Specification, section 11.5.3. From release 2.3 the memory test of
section 14 tests the arrays, in functional mode.

10. Spare Cells and Revision
============================

10.1 Spare cells
----------------

The block holds 51 clusters of spare cells and a revision field set by tie
cells, so that a later fix can be made in the metal and via layers alone.
Each cluster is a row of 15 kit cells with a tie-low cell of its own, as the
Koloa-THP Specification, section 10.5, describes. Of the clusters, 47 cover
the standard-cell area, so that every standard cell lies within 200 um
(Manhattan distance) of a cluster centre, and one more stands in each of the
control units u_regs with u_axi, u_est_wr, u_seq and u_rpt_fifo (on the core
side of the FIFO).

The spare cells and the revision tie cells are part of the hand-off netlist
(6_final.v), DEF (6_final.def) and GDS (6_final.gds), at the places listed in
flow/spare_places.csv. Their names are given in the table below, where NN is
the cluster number (00 to 50), KIND the kind of cell in the table of the
Koloa-THP Specification, section 10.5, and b the revision bit. The netlist
writes the names as escaped identifiers.

============================== ==============================================
Object                         Name
============================== ==============================================
spare cell                     spare_set.spare_cNN.spare_KIND
tie net of a cluster           spare_set.spare_cNN.spare_lo
scan net from a spare flop     spare_set.spare_cNN.spare_dff_scan_q
revision tie-high cell         u_regs.u_revision.rev_hi_b (sg13g2_tiehi)
revision tie-low cell          u_regs.u_revision.rev_lo_b (sg13g2_tielo)
revision net                   u_regs.revision[b]
============================== ==============================================

make spare-cells reads the final netlist, DEF and GDS and checks that each
spare and revision cell is there with its master at its place, that the
inputs of a spare cell are on the tie net of its cluster and each tie net
stays inside its cluster, and that each revision bit is driven by its tie
cell. It fails on any difference.

Each spare flip-flop is in one of chains 0 to 5, and none ends a chain. In
the final layout of release 1.2 chains 0 to 5 held 11, 9, 7, 5, 5 and 14 of
them. The chain report of the layout handed over governs.

10.2 Metal-only change
----------------------

A change made in the metal and via layers uses the spare cells as follows:

* Cells are taken from the cluster nearest to the logic that changes. For
  each input that the change uses, only the via or wire from the tie net to
  that pin is cut, and the pin is wired to the logic. The other branches of
  the tie net stay, because they hold the other cells of the cluster low, and
  the net serves no other cluster. An input may stay on the tie net where a
  low level gives the function needed (an a21oi with B1 low is a nand2).
* A spare register is made by cutting the flip-flop's D input from the tie
  net and wiring it to the logic, and by wiring its Q to the new loads. Its
  clock, reset and scan connections stay, and so does the order of its chain.
  The flop then captures logic in scan test, so a new set of scan test
  patterns is needed for the changed block.
* The revision is set in the same change. For each bit that changes, the
  wire of u_regs.revision[b] is moved to the other cell of its pair, which
  stands beside it. A change to revision 0x02 moves bit 1 from rev_lo_1 to
  rev_hi_1. In the layout of release 1.2 another net's Metal2 runs on the
  only track over rev_lo_0's output, so rev2 takes bit 0's 0 from the
  tie-low net of bit 3 instead (section 10.3), and a later change on that
  layout that needs bit 0 at 0 must do the same. Release 2.0 reads 0x02
  from its ties already, and make spare-cells checks that the router can
  reach every open tie and spare output of its layout (section 11).

A metal-only change must leave the following untouched:

* the base layers, with every cell in its place,
* the clock tree,
* the power grid,
* the cells of the clusters that it does not use,
* the revision bits that do not change.

10.3 Release 1.3
----------------

Release 1.3 is the metal-only change rev2 on release 1.2, as the Koloa-THP
Specification, section 10.6, describes. It adds two sticky flags to
SAT_FLAGS and sets the revision to 0x02. It uses only spare cells and
revision ties already placed in release 1.2, and changes only Metal1 to
Metal4 and Via1 to Via3. The table below gives what the change means for the
chip.

======================== ======================================================
Item                     Release 1.3 against release 1.2
======================== ======================================================
ports, pins, pin order   unchanged (section 4)
outline                  unchanged, 1320.96 x 2113.02 um
port budgets             unchanged (Koloa-THP Interface Specification,
                         section 2.2)
clocks and resets        unchanged (sections 2 and 3)
register map             ID reads 0x4B545002, SAT_FLAGS gains [4] SYM_DROP
                         and [5] SET_DROP
scan chains              same chains, lengths and order, with two spare
                         flip-flops that now capture logic
masks                    Metal1 to Metal4 and Via1 to Via3 changed, every
                         other layer as in release 1.2
======================== ======================================================

The hand-off views of release 1.3 (GDS, LEF, Liberty models, netlist, SPEF
and SDC) are written from the rev2 database as section 6 gives, and are read
back as section 7.4 gives. The LEF abstract is equal to that of release 1.2,
because the ports, pins and outline do not change and the abstract obstructs
every layer over the whole die. A chip that integrates release 1.2 can
therefore keep its floorplan. The other views must be taken from release 1.3
as one set, and never mixed with views of release 1.2, because the netlist,
the GDS and the parasitics of the changed nets differ, and each SDC holds
only for the layout that it was written from (section 7.1). The chip's fill
(section 8) must be run again on the merged GDS of release 1.3.

The registers of the two revisions differ as the Koloa-THP Interface
Specification, section 4.1, gives. Software that serves both releases should
read REVISION first. In revision 0x01 SAT_FLAGS[5:4] read 0, so a poll of
the drop flags alone would miss every drop there, and SYMS_DROPPED and
SETS_DROPPED must be compared with earlier reads as before. In revision 0x02
a write of 1 to every bit of SAT_FLAGS clears the two drop flags together
with the four flags of release 1.2.

The flags are held in spare_set.spare_c47.spare_dff (SYM_DROP) and
spare_set.spare_c23.spare_dff (SET_DROP). Both keep their clock, reset and
place in their scan chains, so the chains shift as before. In
a capture cycle, however, they now take the flag logic, where in release 1.2
they took a tied 0. No scan patterns were generated for release 1.3. A
tester that applies patterns made for release 1.2 must account for the
captured values of these two flip-flops, by new patterns from the netlist
of release 1.3 or by masking the two bits.

On the layout of release 1.3, make spare-cells lists the spare cells that
rev2 uses, checks every other spare cell as section 10.1 gives, and reads
revision 0x02.

11. Speed Grades of Release 2.0
===============================

Release 2.0 is a new layout of the block with the register map of release 1.3,
judged by sign-off at two speed grades, 140 MHz and 160 MHz (Koloa-THP
Specification, section 7.4). Both grades are one layout and one netlist. The
grade is the clock set at which the chip runs the block, fixed by the chip's
clock plan, and nothing in the block holds it. ID reads 0x4B545002 in both
grades, so software cannot tell them apart, and a chip whose software needs the
grade keeps it in registers or firmware of its own (Koloa-THP Interface
Specification, section 4.1).

The table below gives what the chip must provide in each grade.

=============================== ========================== ==========================
Item                            140 MHz grade              160 MHz grade
=============================== ========================== ==========================
clk                             7.142 ns                   6.25 ns
s_axi_aclk, clk divided by two  14.284 ns                  12.5 ns
arrival of s_axi_aclk against   within 0.20 ns             within 0.20 ns
clk (section 2.2)
rpt_clk                         8.0 ns                     8.0 ns
rpt_clk for the report answer   43.1 MHz or faster         49.3 MHz or faster
in time (section 3)
port budgets                    as the Interface           the same in nanoseconds
                                Specification, 2.2
minimum reset lengths           14.3, 229 and 16 ns, and   the same
                                214.3 ns at power-up
scan test                       25 MHz, section 9          the same
workload power at typical       at most 41.0 mW            at most 46.9 mW
Liberty models                  koloa_thp_CORNER.lib, and  koloa_thp_160_CORNER.lib,
                                from release 2.2 for       and from release 2.2
                                shift and capture          koloa_thp_160_MODE_CORNER.lib
                                koloa_thp_MODE_CORNER.lib
SDC files                       koloa_thp_MODE_CORNER.sdc  koloa_thp_160_MODE_CORNER.sdc
=============================== ========================== ==========================

The timing views of a grade hold only at its clocks, so a chip timed at
160 MHz must use the _160 models and SDC files. The SDC files of the two
grades for one mode and corner give the same port delays, because the
budgets and the clock arrivals of the one layout are the same in both. They
differ in the clock periods and in the max delay of one core period on the
reset ports and the report crossings. The block keeps the AXI and core
registers that exchange data within 0.125 ns of each other, the bound of
the 160 MHz grade, and the chip must hold the 0.20 ns between the clock
ports in either grade.

Against releases 1.2 and 1.3 the chip sees the changes in the table below.

======================== ======================================================
Item                     Release 2.0 against releases 1.2 and 1.3
======================== ======================================================
ports, pins, pin order   unchanged, every pin at its place of release 1.2
LEF abstract             equal to that of release 1.2
outline                  unchanged, 1320.96 x 2113.02 um
port budgets             unchanged in nanoseconds
clocks and resets        by grade, as sections 2 and 3 give
register map             that of release 1.3 (revision 0x02)
GDS, netlist, SPEF, DEF  a new layout, every layer changed
scan chains              stitched again on the new layout
spare cells              51 clusters, none used, revision 0x02 from the ties
======================== ======================================================

The layout flow places each pin from a list of the pins of release 1.2's
final layout and stops where one differs from it (Koloa-THP Specification,
section 10.3). The outline is unchanged and the abstract obstructs every
layer over the whole die, so the LEF abstract is equal to that of release
1.2, and a chip that integrates release 1.2 or 1.3 can keep its floorplan
and its wiring to the pins. The other views must be taken from release 2.0
as one set and never mixed with views of an earlier release, because every
layer of the layout is new and each SDC holds only for the layout that it
was written from (section 7.1). The chip's fill (section 8) must be run
again on the merged GDS of release 2.0.

In release 2.0 SYM_DROP and SET_DROP are bits of the flag register of the
register unit, ordinary core registers in chains 0 to 5, where release 1.3
held them in two spare flip-flops. The chains are stitched on the new
layout, so their lengths and order are not those of release 1.2, and the
chain report of the layout handed over governs. Patterns made for an
earlier release do not apply to it, and release 2.2 gives its own (section
13).

All 51 spare clusters are whole and unused, and the revision ties read
0x02. make spare-cells checks that the router can reach every open output
of a spare or revision tie cell, which the layout of release 1.2 did not
give for rev_lo_0 (section 10.2). A later metal-only change on release 2.0
can therefore take any cluster and move the wire of any revision bit to the
other cell of its pair.

12. Square Derivative koloa_thp_sq
==================================

Release 2.1 adds koloa_thp_sq, a second product of the block for a chip
that gives the precoder a square slot. It is the RTL and register map of
release 2.0 at the 140 MHz grade only, laid out in a square die of
1532.64 x 1534.68 um (Koloa-THP Specification, section 10.7). Its ports,
clocks, resets, port budgets, neighbours and scan test protocol are those of
the 140 MHz grade in sections 2, 3, 5 and 9, and sections 6 to 8 apply to
its views under the names of section 12.2. Release 2.0 does not change with
it.

The chip sees the differences from release 2.0 in the table below.

========================= =====================================================
Item                      koloa_thp_sq against release 2.0 (koloa_thp)
========================= =====================================================
speed grade               140 MHz only, with the clocks, budgets and reset
                          lengths of the 140 MHz grade (section 11), and not
                          signed off at 160 MHz
outline                   die 1532.64 x 1534.68 um with the core
                          1492.32 x 1489.32 um at (20.16, 22.68) um, against
                          a die of 1320.96 x 2113.02 um
ports and pin order       unchanged (section 12.1)
pin places                new, from the floorplan of the derivative
                          (section 12.1)
LEF abstract              its own, equal neither to that of release 2.0 nor to
                          that of release 1.2
cell name of the views    koloa_thp_sq, where the views of release 2.0 name
                          koloa_thp (section 12.2)
register map              unchanged, ID reads 0x4B545002 (section 12.3)
workload power at typical at most 41.0 mW, the bar of the 140 MHz grade
scan chains               eight chains as in section 9, stitched on the layout
                          of the derivative
spare cells               the 51 clusters and revision ties of section 10, at
                          places of the derivative, none used
SRAM column               x 916.00 to 1512.48 um, y 22.68 to 1322.92 um, no
                          fill on Metal1 to Metal4 inside the SRAM outlines
                          (section 8)
input-buffer SRAMs        x 20.16 to 616.64 um, y 22.68 to 340.24 um, the same
                          rule for fill
========================= =====================================================

The ports, edges and pin order are those of release 2.0, but the die is
square and the pins stand at new places, so a chip floorplan and wiring
made for release 2.0 do not fit the derivative. The views of the two
products must not be mixed, because each SDC and Liberty model holds only
for the layout that it was written from (section 7.1).

12.1 Pin Order of koloa_thp_sq
------------------------------

The pins of the derivative are placed by the layout flow from its committed
pin list (flow/sq/pin_places.csv), in the order of the port lists of the
neighbouring blocks, which is that of release 2.0. The edges, layers and the
order along each edge are given in the table below. A bus runs from bit 0
upwards.

====== ======== ================ ==============================================
Edge   Layer    Direction        Pins in order
====== ======== ================ ==============================================
West   Metal3   south to north   sym_data[0] to sym_data[47], sym_last,
                                 sym_valid, sym_ready, then ifft_data[0] to
                                 ifft_data[127], ifft_last, ifft_valid,
                                 ifft_ready
North  Metal4   west to east     s_axi_aclk, s_axi_aresetn, s_axi_awaddr,
                                 s_axi_awvalid, s_axi_awready, s_axi_wdata,
                                 s_axi_wstrb, s_axi_wvalid, s_axi_wready,
                                 s_axi_bresp, s_axi_bvalid, s_axi_bready,
                                 s_axi_araddr, s_axi_arvalid, s_axi_arready,
                                 s_axi_rdata, s_axi_rresp, s_axi_rvalid,
                                 s_axi_rready, then rpt_clk, rpt_rst_n,
                                 rpt_data, rpt_valid, rpt_last, rpt_ready
South  Metal4   west to east     clk, rst_n, scan_en, test_mode, scan_in,
                                 scan_out
====== ======== ================ ==============================================

The places of the pin groups are given in the table below, with the span of
the pin centres along their edge, counted from the die origin.

=================== ====== ===== ===================== ========
Group               Edge   Pins  Span of centres (um)  Pitch
=================== ====== ===== ===================== ========
symbol              west   51    y 139.44 to 223.44    1.68 um
IFFT                west   131   y 536.34 to 809.34    2.10 um
AXI4-Lite           north  101   x 323.04 to 608.16    2.88 um
report              north  36    x 1162.56 to 1266.24  2.88 um
clock, reset, scan  south  20    x 739.20 to 793.92    2.88 um
=================== ====== ===== ===================== ========

The symbol pins face the channel of the input-buffer SRAMs at the south end
of the west edge, and the IFFT pins span the heights of the two rotation
channels. On the north edge the AXI4-Lite pins are centred on the stretch
west of the SRAM column and the report pins on the column. The clock, reset
and scan pins stand on the south edge between the input-buffer SRAMs and the
column. The framer and the IFFT should be placed beside the west edge in
the same order, to keep the wide buses short.

make PRODUCT=koloa_thp_sq handoff writes the pin order of the final layout
to koloa_thp_sq_pins.txt with scripts/pin_order.py, in the format of section
4, and fails where the layout differs from the first table of this section
in edge, layer or order. A change of pin order must be made in that table
and in flow/sq/pin_places.csv together.

12.2 Hand-off Views of koloa_thp_sq
-----------------------------------

make PRODUCT=koloa_thp_sq handoff writes the views of the derivative to
build/koloa_thp_sq/handoff (in release 2.1 to build/koloa_thp_sq/flow/results),
and reads them back as section 7.4 gives.
The RTL and the signed-off database keep the cell name koloa_thp. The views
are renamed when they are written, so that each file is named koloa_thp_sq*
and names the cell koloa_thp_sq, and no view of one product can be taken for
one of the other. The views are listed in the table below.

================ ================================ =============== =====================
View             File                             Corner or mode  Cell name
================ ================================ =============== =====================
GDS              koloa_thp_sq.gds                 none            top cell koloa_thp_sq
LEF abstract     koloa_thp_sq.lef                 none            MACRO koloa_thp_sq
Liberty model    koloa_thp_sq_slow.lib            slow            cell koloa_thp_sq
                 koloa_thp_sq_typ.lib             typ
                 koloa_thp_sq_fast.lib            fast
                 koloa_thp_sq_shift_CORNER.lib    shift at each
                                                  corner
                 koloa_thp_sq_capture_CORNER.lib  capture at each
                                                  corner
Netlist          koloa_thp_sq.v                   none            module koloa_thp_sq
SPEF             koloa_thp_sq_slow.spef           slow, C x 1.12
                 koloa_thp_sq_typ.spef            typ, C x 1.00
                 koloa_thp_sq_fast.spef           fast, C x 0.88
DEF              koloa_thp_sq.def                 none            DESIGN koloa_thp_sq
SDC              koloa_thp_sq_func_CORNER.sdc     func at each
                                                  corner
                 koloa_thp_sq_shift_CORNER.sdc    shift at each
                                                  corner
                 koloa_thp_sq_capture_CORNER.sdc  capture at each
                                                  corner
Pin order        koloa_thp_sq_pins.txt            none
Cell-list script cell_list.py                     none
================ ================================ =============== =====================

CORNER is slow, typ or fast. The views are written in the way that section 6
gives for the 140 MHz grade, from the layout of the derivative and its
constraints, and each model holds its mode as section 7.2 gives, in a
library named koloa_thp_sq_func_slow, koloa_thp_sq_capture_slow and so on.
The test protocol and patterns of the derivative are written to
build/koloa_thp_sq/stil (section 9.3). The read-back of section 7.4 also
checks that each view names the cell koloa_thp_sq, that the LEF size, the
DEF die and the GDS bounding box equal the die of the derivative's final
DEF, and that the area of each Liberty model equals that of the final DEF's
cells within 0.5 um2. make check-views-fails adds copies of the views in
which the LEF names the other product, a model is one fill cell larger and
the GDS one row taller, and make lef-same holds the LEF to a reference of
the derivative's own, written once from its first LEF, whose pins came from
the pin list.

The signed-off database (6_final.def and 6_final.gds, cell koloa_thp), which
sign-off reads, is not a view. In release 2.1 it stood in the hand-off folder
beside the views. From release 2.2 the views stand in a folder of their own
(section 6), and they must be the signed-off layout. A layout XOR of every
layer of the renamed GDS against the signed-off GDS must find no difference
but the name of the top cell, and the renamed DEF and netlist must equal
the signed-off ones but for that name, with the antenna diodes of the
netlist aside (section 7.4). make handoff checks both for each product.
Before the release run the XOR of all 36 layers left no shape on either
product, and neither DEF nor netlist differed in any other line.

12.3 Telling the Products Apart
-------------------------------

The register map is the same in both products. REVISION names the register
map, not the layout (Koloa-THP Interface Specification, section 4.1), so
both products read the same ID, 0x4B545002 in releases 2.1 and 2.2 and
0x4B545003 from release 2.3, and software cannot tell them apart from the
registers of the block. A chip whose software needs to know keeps it in
registers or firmware of its own, as for the speed grade (section 11).

The chip's integration knows which product it placed. The views of the
derivative name the cell koloa_thp_sq, so a chip netlist that instantiates
koloa_thp finds no such cell in them, and a chip netlist written for the
derivative finds no koloa_thp_sq in the views of release 2.0. The LEF
abstracts of the two products also differ in size and in the places of
their pins.

13. Scan Test of Release 2.2
============================

Release 2.2 hands over the scan test of both products and changes neither
RTL nor layout. Sign-off judges the final layouts of releases 2.0 and 2.1,
byte for byte as released, in the modes func, shift and capture, and the
capture timing passes on both (Koloa-THP Specification, section 9). The
release run (make release-2-2) builds both products side by side, holds
each final DEF to the MD5 of its release, signs each off with the release
bars in the three modes and every own check, the scan test among them, and
runs the failing cases of the scan test. The chip sees the changes in the
table below against releases 2.0 and 2.1.

======================== ======================================================
Item                     Release 2.2 against releases 2.0 and 2.1
======================== ======================================================
GDS, LEF, netlist, SPEF, unchanged, from the same final DEFs
DEF, pin order
RTL and register map     unchanged, ID reads 0x4B545002
ports and port budgets   unchanged, with 12.0 ns in and out on every port in
                         both test modes
modes                    capture added to func and shift
Liberty models           shift and capture models added at every corner
                         (section 7.2)
Liberty library names    the mode added in every model, so the func models
                         keep their file names but name their libraries
                         koloa_thp_func_CORNER and koloa_thp_sq_func_CORNER
                         (section 7.2)
SDC files                capture files added at every corner
test views               a STIL protocol with the chains and the stuck-at
                         patterns of each layout, in build/stil and
                         build/koloa_thp_sq/stil (section 9.3)
hand-off folder          build/handoff and build/koloa_thp_sq/handoff, apart
                         from the signed-off database (section 6)
======================== ======================================================

The views of the two products must still not be mixed (section 12), and the
test files follow the same rule. The patterns of koloa_thp are made on its
final netlist and do not apply to the derivative, whose chains differ in
length and order, and the registers of the block cannot tell the products apart
(section 12.3). The tester must therefore take the test files of the product
that the chip places.

14. Memory Test of Release 2.3
==============================

Release 2.3 adds a memory built-in self-test of the ten SRAMs, which runs
March C- on a solid and a checkerboard background and a word element on
every macro through its functional port (Koloa-THP Specification, section
6.1). Software starts it and reads its result over AXI4-Lite, in operation
or on the tester. Both products are rebuilt on the RTL of release 2.3. The
chip sees the changes in the table below against release 2.2.

======================== ======================================================
Item                     Release 2.3 against release 2.2
======================== ======================================================
ports, pins, pin order   unchanged on both products
outline, LEF abstract    outline unchanged, so each LEF abstract must equal
                         its reference pin by pin. make lef-same passed on
                         both final layouts in the release run of commit
                         f1621bf, with 341 of 341 pins and no difference.
clocks, resets, budgets  unchanged (sections 2 and 3)
register map             revision 0x03, ID reads 0x4B545003, MBIST_CTRL,
                         MBIST_STATUS and MBIST_DIAG at 0x28 to 0x30
                         (Koloa-THP Interface Specification, section 4.1)
streams                  held during the memory test (Koloa-THP Interface
                         Specification, section 6.4)
GDS, netlist, SPEF, DEF  new layouts on the same outlines, every layer changed
scan chains and patterns stitched again with the test's registers, and a new
                         protocol and new patterns for each layout (section
                         9.3). On both layouts chains 0 to 4 hold 1,066
                         cells, chain 5 1,063, chain 6 272 and chain 7 142,
                         so a load takes 1,066 shift cycles (make stil, run
                         record Release 2.3 Scan and Memory Tests).
workload power bars      unchanged, 41.0 mW at 140 MHz and 46.9 mW at 160 MHz
supply during the test   a memory-test run draws 19.90 mW on koloa_thp and
                         19.39 mW on koloa_thp_sq at 140 MHz, against
                         38.334 and 38.130 mW for the workload (make
                         power-mbist and the record runs of the final
                         layouts). Its static IR drop is 0.435 mV on VDD
                         and 0.426 mV on VSS (koloa_thp), 0.632 and
                         0.460 mV (koloa_thp_sq), against 0.636 and
                         0.792 mV for the workload in sign-off.
======================== ======================================================

The views of release 2.3 must be taken as one set and never mixed with
those of an earlier release, and the chip's fill (section 8) must be run
again on the merged GDS.

14.1 Sequence in the Field
--------------------------

The test overwrites every memory of the block, so it can start only while
the block is quiet, and the block needs a new estimate set after it. The
steps below run the test from software.

1. Bring the block to quiet:

   * The framer has stopped after the sym_last of its last symbol, so both
     input buffers drain, and the IFFT has taken every beat of that symbol.
     VECTORS has then grown by 256 for each symbol sent, and no credit of
     the output queue is held.
   * No estimate set is being received. Either the return link stops after
     the rpt_last of a set, or CTRL.EST_EN is written to 0. A set that
     begins while EST_EN is 0 is discarded and does not prevent a start.
   * STATUS.ENGINE_BUSY and STATUS.EST_SET_READY are read until two reads
     one set time of the link apart (at least 8.2 us at 125 MHz) both
     return 0. One read is not enough, because a set begun before EST_EN
     fell is still stored. While the writer holds the link off, the second
     half of that set can still arrive after the engine has finished the
     set before it, and in that time both bits read 0 but a start is
     rejected (section 14.5).

2. Write 0x00000001 to MBIST_CTRL with WSTRB[0] high.
3. Read MBIST_STATUS. The start is decided at the edge at which the write
   response rises, so this read already shows BUSY 1 for a running test,
   or REJECTED 1 for a start that was not accepted (section 14.5).
4. Poll MBIST_STATUS until BUSY reads 0, or wait the test time of section
   14.3 after the write response and read it once. DONE reads 1 when BUSY
   has fallen.
5. Read the result. FAIL 0 is a pass. With FAIL 1, FAIL_MACRO has a bit for
   each failing macro, and MBIST_DIAG gives the macro, element, address and
   lowest failing bit of the first failing read (Koloa-THP Interface
   Specification, section 4.2).
6. Start operation again. Write CTRL.EST_EN to 1 if it was cleared, let the
   return link send an estimate set, and wait for STATUS.COEF_VALID to read
   1 before the framer sends symbols. sym_ready stays low until then.

AXI4-Lite is served throughout, so other registers can be read during the
test. sym_ready is low while the test runs, and the return link sees
rpt_ready fall after about nine beats, which then wait in the report FIFO
and are used after the test.

14.2 Sequence on the Tester
---------------------------

On the tester the memory test runs in functional mode, not in the scan
modes, so it is a separate test step after the scan test. test_mode and
scan_en are held low, because test_mode high rejects every start. clk and
s_axi_aclk run as in operation with the phase of section 2.2, rpt_clk runs,
sym_valid and rpt_valid are held low and ifft_ready high. The steps are
these:

1. Assert all three resets together and release them as at power-up
   (section 3).
2. Wait until the AXI port opens, 32 core cycles after rst_n rises
   (Koloa-THP Interface Specification, section 6.3).
3. Read ID and write 0x00000001 to MBIST_CTRL. Right after reset the block
   is quiet, so the start is accepted.
4. Wait for BUSY to fall, by polling MBIST_STATUS or by waiting at least
   97,350 core cycles after s_axi_bvalid of the write rises.
5. Read MBIST_STATUS and MBIST_DIAG and compare them with the values of a
   good part in the table below. A failing part is logged with both words.

======================================== ============== ============
Read                                     Register       Good part
======================================== ============== ============
after reset                              ID             0x4B545003
after reset, before the start            MBIST_STATUS   0x00000000
after the write response, while BUSY     MBIST_STATUS   0x00000001
after BUSY has fallen                    MBIST_STATUS   0x00000002
after BUSY has fallen                    MBIST_DIAG     0x00000000
======================================== ============== ============

At a core clock slower than the grade, the test takes 97,350 cycles of that
clock, and the read path of the macros is not tested at speed.

14.3 Test Time
--------------

BUSY is high for 97,350 core cycles, 9,735 for each macro (Koloa-THP
Specification, section 6.7). The test times of the two grades are given in
the table below. The AXI accesses that start and poll the test come on top.

============= ============ ============
Grade         Core period  Test time
============= ============ ============
140 MHz       7.142 ns     0.695 ms
160 MHz       6.25 ns      0.608 ms
============= ============ ============

14.4 Memories After the Test
----------------------------

After a test every word of every good macro holds zero, because the last
write to each word is the solid 0 pattern. Both coefficient banks are
invalid, as after a core reset, so STATUS.COEF_VALID reads 0 and the block
accepts no symbol until a new estimate set has been received, factorized
and swapped in. The input and estimate buffers hold test data, which the
block writes again before it reads it. A symbol word that the block took in
the cycle of the start, and report beats that arrived during the test, are
kept and used after it, unless a hunt or a discard was under way at the
start, which then goes on. A failing macro can hold any data.

14.5 Rejected Start
-------------------

REJECTED reads 1 when a start came while the block was not quiet or while
test_mode was high. A rejected start changes nothing else: the active
coefficient set stays in use, no port is held, and DONE, FAIL, FAIL_MACRO
and MBIST_DIAG keep the values of the last test. To retry, bring the block
to quiet as step 1 of section 14.1 gives and write START again. REJECTED
stays 1 until a start is accepted or the core is reset. A start written
while BUSY is 1 is ignored and leaves every field as it was.

14.6 Resets During the Test
---------------------------

A core reset stops the test and clears every field of MBIST_STATUS and
MBIST_DIAG. The block then starts as after any core reset: the symbol and
report streams hunt for framing and a new estimate set is needed (section
3). The macros keep whatever the test had written, so a stopped test gives
no result and must be run again. An AXI reset or a report reset does not
stop the test, and its result can be read after it as usual.
