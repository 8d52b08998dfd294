============================
Koloa-THP Integration Notes
============================

1. Block
========

``koloa_thp`` is a hard block on IHP SG13G2 with three clocks, three
asynchronous resets and four streams. Its ports and registers are given in the
Koloa-THP Interface Specification. This note gives what the chip must provide
around the block and what is handed over.

2. Clocks
=========

2.1 Clock sources
-----------------

The block needs the three clocks in the table below. Each must run while its
reset is asserted.

============ ============ ================== ==================================
Port         SDC clock    Frequency          Source
============ ============ ================== ==================================
clk          core_clk     140 MHz (7.142 ns) core clock source
s_axi_aclk   axi_clk      70 MHz (14.284 ns) divided by two from the source of
                                             clk
rpt_clk      rpt_clk      125 MHz (8.0 ns)   return link, asynchronous
============ ============ ================== ==================================

2.2 Phase of s_axi_aclk
-----------------------

The block times all paths between core_clk and axi_clk as a single-cycle path
of one core period. This holds only if s_axi_aclk and clk keep a fixed phase at
the block's ports:

* every rising edge of s_axi_aclk coincides with a rising edge of clk, so that
  s_axi_aclk rises with every other clk edge,
* the arrival of s_axi_aclk at its port differs from the arrival of clk at its
  port by at most 0.20 ns, early or late, at all corners.

The block's constraints add 0.20 ns to the setup and hold uncertainty of all
paths between the two clocks and are met with that margin. The chip's clock
tree must meet the arrival limit, and the integrator must add it as a
chip-level constraint between the two clock ports.

3. Resets
=========

The three resets are active low and asynchronous at the ports. Each is
synchronized to its own clock inside the block, which both asserts and
releases it on an edge of that clock. The resets may be asserted and released
in any order, alone or together.

The minimum low time of each reset is given in the table below. Its
derivation is in the Koloa-THP Specification, section 8.4, and a shorter pulse
is not supported.

=============== ==================== ============================
Reset           Clock that must run  Minimum low time
=============== ==================== ============================
rst_n           clk                  2 core cycles (14.3 ns)
s_axi_aresetn   s_axi_aclk           16 AXI cycles (229 ns)
rpt_rst_n       rpt_clk              2 rpt_clk cycles (16 ns)
=============== ==================== ============================

All three resets must be asserted together at power-up, and rpt_rst_n must
then stay low until at least 30 core cycles (214 ns) after rst_n falls. The
core outputs (sym_ready and the ifft_* outputs) are undefined until 30 core
cycles after rst_n falls, so the framer and the IFFT must ignore them until
then. The core reset closes the
AXI and report ports before it resets the core and waits for their answers. The
report answer arrives in time while rpt_clk runs at 43 MHz or faster. With a
slower or stopped rpt_clk the core reset is forced 30 core cycles after rst_n
falls. Below 23.4 MHz the report port can then still be open when the core
reset starts, and any beat that enters the report FIFO meanwhile is cleared
with it.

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

5. Neighbours
=============

Each neighbour must behave as given in the table below.

================= ==================================================================
Neighbour         Requirement
================= ==================================================================
Framer            sends symbols of exactly 256 words with sym_last on word 255,
                  keeps sym_data and sym_last stable while sym_valid is high and
                  sym_ready is low, tolerates sym_ready low for as long as no
                  coefficient set is active, and accepts the loss of framing
                  after a core reset that the Koloa-THP Interface
                  Specification, section 6.3, gives
IFFT              accepts 256-beat symbols marked by ifft_last, and takes the
                  first beat after a core reset as subcarrier 0, because a symbol
                  cut by the reset ends without ifft_last
Return link       sends sets of exactly 1024 beats in the order of the Koloa-THP
                  Interface Specification, section 3.3, with rpt_last on beat
                  1023, tolerates rpt_ready low for as long as the estimate
                  buffer is full or either side is in reset, and accepts the loss
                  of framing after a core or report reset that the Koloa-THP
                  Interface Specification, section 6.3, gives
AXI master        uses 32-bit aligned accesses with AxPROT ignored, raises
                  s_axi_awvalid and s_axi_wvalid without waiting for a ready,
                  because the slave waits for both, and accepts that an access
                  not yet accepted is held off while the core is in reset
Test controller   drives scan_en and test_mode high and all clock ports from one
                  25 MHz tester clock for scan shift, and holds scan_en and
                  test_mode low in operation
================= ==================================================================

Chains 0 to 5 shift on clk, chain 6 on rpt_clk and chain 7 on s_axi_aclk. The
longest chain held 1,022 flops in the run record One Clock for Each Scan
Chain. The order of the flops changes with each placement and is reported by
the layout flow.

6. Hand-off Views
=================

The views in the table below are built from a clean checkout by make handoff,
from the database after the layout ECO. They are written to build/flow/results
beside the synthesized netlist and are not kept in the repository.

====================== =============================================================
View                   Content
====================== =============================================================
GDS                    layout of the block, merged with the cell and macro layouts
LEF                    abstract of the block with its pins and obstructions
Liberty                timing model of the block at the slow (1.08 V, 125 C),
                       typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
Netlist                final Verilog netlist with the scan chains stitched
SPEF                   extracted parasitics of the final layout
DEF                    placed and routed design, which holds the pin order
SDC                    constraints of the func and shift modes
Cell-list script       scripts/cell_list.py, which applies the approved cell list
                       to the library and checks a netlist against it
====================== =============================================================

The parasitic rules of the kit hold one RC model, so the one SPEF serves all
corners. The Liberty views are made from a copy of the constraints without the
boundary driving cell, because that cell names the slow library and would be
counted into all arcs at the other corners. The integrator must apply the
clock phase limit of section 2.2 at the chip level, because no block view can
carry it. The Liberty views were written in the run record Sign-Off From a
Clean Checkout but have not been used at a higher level.
