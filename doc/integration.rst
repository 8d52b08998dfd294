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

The block times every path between core_clk and axi_clk as a single-cycle path
of one core period. This holds only if s_axi_aclk and clk keep a fixed phase at
the block's ports:

* every rising edge of s_axi_aclk coincides with a rising edge of clk, so that
  s_axi_aclk rises with every other clk edge,
* the arrival of s_axi_aclk at its port differs from the arrival of clk at its
  port by at most 0.20 ns, early or late, at every corner.

The block's constraints add 0.20 ns to the setup and hold uncertainty of every
path between the two clocks and are met with that margin. The chip's clock
tree must meet the arrival limit, and the integrator must add it as a
chip-level constraint between the two clock ports.

3. Resets
=========

The three resets are active low and asynchronous at the ports. Each is
synchronized to its own clock inside the block, which both asserts and
releases it on an edge of that clock. The resets may be asserted and released
in any order, alone or together.

The effect of each reset alone, and its outcome against a transfer in flight,
are given in the Koloa-THP Interface Specification. The minimum length of each
reset is derived in the Koloa-THP Specification, section 8.4. A shorter pulse
is not supported.

After a core reset the block accepts symbols only when a coefficient set has
become active, which needs one whole estimate set from the return link and one
run of the factorization engine.

4. Pin Order
============

The pin order is written by the layout flow from the port lists of the
neighbouring blocks. The edges and the order along each edge are given in the
table below.

====== ================ ====================================================
Edge   Direction        Pins in order
====== ================ ====================================================
West   south to north   sym_data[0] to sym_data[47], sym_last, sym_valid,
                        sym_ready, ifft_data[0] to ifft_data[127],
                        ifft_last, ifft_valid, ifft_ready
North  west to east     AXI4-Lite ports (s_axi_*), then report ports
                        (rpt_*)
South  west to east     clk, rst_n, scan_en, test_mode, scan_in, scan_out
====== ================ ====================================================

The symbol pins face the input buffer channel and the IFFT pins face the
rotation channels, so the framer and the IFFT should be placed beside the west
edge in the same order.

5. Neighbours
=============

Each neighbour must behave as given in the table below.

================= ==================================================================
Neighbour         Requirement
================= ==================================================================
Framer            sends symbols of exactly 256 words with sym_last on word 255,
                  keeps sym_data and sym_last stable while sym_valid is high and
                  sym_ready is low, and tolerates sym_ready low for as long as no
                  coefficient set is active
IFFT              accepts 256-beat symbols marked by ifft_last. After a core reset
                  in the middle of a symbol it must resynchronize on the next
                  beat, because the beats not yet sent are lost
Return link       sends sets of exactly 1024 beats in the order of the Koloa-THP
                  Interface Specification, section 3.3, with rpt_last on beat
                  1023, and tolerates rpt_ready low for as long as the estimate
                  buffer is full or either side is in reset
AXI master        uses 32-bit aligned accesses with AxPROT ignored, and accepts
                  that an access not yet accepted is held off while the core is in
                  reset
Test controller   drives scan_en and test_mode high and every clock port at 25 MHz
                  for scan shift, and holds scan_en and test_mode low in operation
================= ==================================================================

6. Hand-off Views
=================

The views in the table below are built from a clean checkout by the Makefile.

====================== =============================================================
View                   Content
====================== =============================================================
GDS                    layout of the block, merged with the cell and macro layouts
LEF                    abstract of the block with its pins and obstructions
Liberty                timing model of the block at the slow and fast corners
Netlist                final Verilog netlist with scan stitched
SPEF                   extracted parasitics of the final layout
SDC                    constraints of the func and shift modes
Pin order              the pin order of section 4
Cell-list script       the script that applies the approved cell list to the library
====================== =============================================================
