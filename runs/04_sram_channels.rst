..
   -----------------------------------------------------------------------------
   04_sram_channels.rst    Routability of the SRAM column at global route
   -----------------------------------------------------------------------------

=====================================
Run 04: SRAM Channels at Global Route
=====================================

1. Arrangement
==============

The ten SRAMs stand in one column against the east edge of the core, in
facing pairs with 80 um channels and 10 um between back-to-back macros, as
planned. Stacked SRAMs with 40 um channels have failed global route on this
kit, so the wider channels were kept and checked before any other change.

2. Run
======

The placed design of the run record One Clock for Each Scan Chain was
routed globally on Metal2 to Metal5, with capacity adjustments of 0.65, 0.5,
0.15 and 0.15 (``make route-check``).

3. Result
=========

The router ended without overflow, and no region was above its capacity.
The table below gives the use of each layer.

========  ==========  ========  =======
Layer     Resource    Demand    Use
========  ==========  ========  =======
Metal2    184,753     53,119    28.8%
Metal3    318,903     79,436    24.9%
Metal4    445,439     76,728    17.2%
Metal5    675,705     87,630    13.0%
========  ==========  ========  =======

The fullest region, at 92% of its capacity, lies at (259, 1181) um in the
logic west of the rotation channels, not in a channel. Wire length was
3.00 m.

4. Not Checked
==============

Detailed routing was not run, and the clock tree was not built first.
