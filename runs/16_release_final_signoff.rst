..
   -----------------------------------------------------------------------------
   16_release_final_signoff.rst    Whole sign-off of release 1.0 from a clean
   checkout of the final code commit
   -----------------------------------------------------------------------------

==========================================
Run 16: Release 1.0 Final Sign-Off
==========================================

1. Run
======

A fresh clone of commit f905730 was built in an empty build folder with
``make signoff SIGNOFF_ARGS=--release``, at the default thread counts
(THREADS = 6, LAYOUT_THREADS = 4). The run took 22 minutes from synthesis to
the last own check. Since the run record Release 1.0 Sign-Off (commit
8bad249) only the read-back of the hand-off views changed: it now compares
each model with the flat block at the model's own table points, in the
layout tool's timer and in sign-off's, within a derived tolerance
(Koloa-THP Integration Notes, section 7.3). The RTL, constraints and layout
scripts are unchanged, and the RTL is frozen at d2e3090.

The run built the same layout as run 15: every figure that sign-off records
is equal (setup slack 0.50848 ns, hold slack 0.054042 ns, cell area
8.4093e+05 um2, wire length 2.2988e+06 um, power 57.022 mW, as sign-off
prints them), so the record check, against
runs/signoff.csv as it stands, passes. runs/signoff.csv was not renewed.
The final DEF and the three Liberty models are byte for byte those of run
15. The GDS has the same size and differs in 1,272 bytes, all inside the
library and cell header records that hold the dates of writing. The routed
picture in runs/ is drawn from that DEF.

2. Sign-off
===========

The summary lines of the sign-off run are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  crossings    8 of 8 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  routing      6 of 6 items passed, 200 s
   PASS  macros       7 of 7 items passed, 379 s
   PASS  drc          3 of 3 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 421 s
   PASS  bench        17 of 17 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        42 of 42 items passed, 424 s
   PASS  corners      17 of 17 items passed, 424 s
   PASS  power        5 of 5 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  clocks       22 of 22 items passed, 495 s
   PASS  constrained  19 of 19 items passed, 495 s
   PASS  exceptions   3 of 3 items passed, 495 s
   PASS  sdc          22 of 22 items passed, 495 s
   PASS  lvs          10 of 10 items passed, 513 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 794 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS koloa_thp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars add that no item may be open, and signoff/pending holds
none. The kit's extra DRC rules are left out as at a release of over 10,000
cells, and sign-off does not check density.

3. Own Checks and Views
=======================

Every own check of make signoff passed on the final layout, with the same
figures as in run 15:

.. code-block:: text

   check-scan-shift       2114 edges shifted, 0 of 8 chains failed
   check-reset-known      rtl and final netlist: 0 of 21 outputs unknown after reset
   check-hold-area        hold buffers 1799 cells 17000.9 um2, share 2.02 %, limit 8.00 %
   check-clock-skew       slow: axi_clk to core_clk -0.053 to 0.040 ns, core_clk to axi_clk 0.030 to 0.054 ns
                          fast: axi_clk to core_clk -0.002 to 0.047 ns, core_clk to axi_clk -0.006 to 0.002 ns
   check-clock-slew       worst 0.144 ns slow, 0.100 ns typ, 0.074 ns fast, both modes, limit 0.150 ns
   check-final-floorplan  aspect 1.5996, start utilization 51.98%, placed 58.51%
   check-final-cells      6_final.v: 49800 instances, all on the approved list

The hand-off step wrote every view and read it back. Its report, with the
notes on untimed and case-held ports left out:

.. code-block:: text

   ports: 339 bits in 39 ports of the netlist
   abstract: 1320.96 x 2113.02 um, 341 pins
   koloa_thp_func_slow.sdc: port slack within 0.0001 ns of the mode's own SDC
   slow Liberty: 317 data ports, 0 arcs missing
   slow table points: inputs and early output arcs within 0.11 ps of the flat block
   slow table points: late output arcs up to 2.6 ps pessimistic (scan_out[0])
   slow timer term: layout tool minus sign-off timer -5.3 ps (sym_data[43] hold) to +1.4 ps (scan_in[4] hold)
   slow model under the hand-off SDC: least -27.9 ps against the flat block (sym_last setup, port net 761 ohm, 96 fF)
   slow model under the hand-off SDC: most +25.7 ps against the flat block (sym_last hold, port net 761 ohm, 96 fF)
   koloa_thp_shift_slow.sdc: port slack within 0.0001 ns of the mode's own SDC
   koloa_thp_func_typ.sdc: port slack within 0.0001 ns of the mode's own SDC
   typ Liberty: 317 data ports, 0 arcs missing
   typ table points: inputs and early output arcs within 0.11 ps of the flat block
   typ table points: late output arcs up to 1.9 ps pessimistic (s_axi_rdata[26])
   typ timer term: layout tool minus sign-off timer -2.4 ps (sym_data[43] hold) to +0.8 ps (scan_in[3] setup)
   typ model under the hand-off SDC: least -21.8 ps against the flat block (scan_in[1] setup, port net 714 ohm, 100 fF)
   typ model under the hand-off SDC: most +19.2 ps against the flat block (sym_data[29] hold, port net 581 ohm, 104 fF)
   koloa_thp_shift_typ.sdc: port slack within 0.0001 ns of the mode's own SDC
   koloa_thp_func_fast.sdc: port slack within 0.0001 ns of the mode's own SDC
   fast Liberty: 317 data ports, 0 arcs missing
   fast table points: inputs and early output arcs within 0.11 ps of the flat block
   fast table points: late output arcs up to 1.4 ps pessimistic (s_axi_rdata[26])
   fast timer term: layout tool minus sign-off timer -0.9 ps (sym_data[33] hold) to +0.3 ps (scan_out[2] hold)
   fast model under the hand-off SDC: least -14.0 ps against the flat block (scan_in[6] setup, port net 589 ohm, 104 fF)
   fast model under the hand-off SDC: most +12.4 ps against the flat block (scan_in[6] hold, port net 589 ohm, 104 fF)
   koloa_thp_shift_fast.sdc: port slack within 0.0001 ns of the mode's own SDC
   check_views: PASS, 0 failures

make check-views-fails, run in the release clone after the sign-off run,
rejected each of the nine broken copies of the views. The copy whose slow
model has the setup constraints of ifft_ready 1 ps short failed only at the
table points:

.. code-block:: text

   break_views: lef_pin: koloa_thp.lef broken
   FAIL  LEF pin sym_valid at [('Metal3', (0.0, 230.06, 0.72, 230.26))], DEF pin at [('Metal3', (0.0, 221.66, 0.72, 221.86))]
   break_views: lef_supply: koloa_thp.lef broken
   FAIL  LEF: supply pin VDD is SIGNAL on ['TopMetal2'], not POWER on TopMetal2
   break_views: slow_setup: koloa_thp_slow.lib broken
   FAIL  slow Liberty: sym_valid has no setup_rising arc from clk
   FAIL  slow table points: sym_valid setup slack model None, layout tool 2.9738, sign-off timer 2.9741
   FAIL  slow model: sym_valid setup slack None against flat block 2.8963
   break_views: typ_direction: koloa_thp_typ.lib broken
   FAIL  typ Liberty: port sym_ready is input scalar, the netlist has output scalar
   FAIL  typ Liberty: sym_ready has no setup_rising arc from clk
   FAIL  typ Liberty: sym_ready has no hold_rising arc from clk
   break_views: fast_output: koloa_thp_fast.lib broken
   FAIL  fast table points: ifft_valid hold slack 4.8740 ns in the model, 0.1240 ns in the flat block
   FAIL  fast model: ifft_valid misses setup with its budget (-1.7692 ns), the flat block passes (3.4834 ns)
   break_views: slow_setup_1ps: koloa_thp_slow.lib broken
   FAIL  slow table points: ifft_ready setup slack 0.8059 ns in the model, 0.8049 ns in the flat block
   break_views: netlist: 6_final.v broken
   FAIL  LEF: port sym_data is input of width 48, the netlist has input of width 47
   FAIL  DEF: port sym_data is input of width 48, the netlist has input of width 47
   FAIL  slow Liberty: port sym_data is input of width 48, the netlist has input of width 47
   break_views: def_order: 6_final.def broken
   FAIL  LEF pin sym_data[0] at [('Metal3', (0.0, 139.34, 0.72, 139.54))], DEF pin at [('Metal3', (0.0, 141.02, 0.72, 141.22))]
   FAIL  LEF pin sym_data[1] at [('Metal3', (0.0, 141.02, 0.72, 141.22))], DEF pin at [('Metal3', (0.0, 139.34, 0.72, 139.54))]
   FAIL  west edge: pin 1 is sym_data[1], the table gives sym_data[0]
   break_views: sdc: koloa_thp_func_fast.sdc broken
   FAIL  koloa_thp_func_fast.sdc: port sym_ready has no delay
   FAIL  func fast SDC: sym_ready setup slack None against 3.6636
   FAIL  func fast SDC: sym_ready hold slack None against 0.2616

4. Figures
==========

The figures of the layout are those of run 15 (run record Release 1.0
Sign-Off, section 4), and make closure-paths, make unit-cells and make
unit-power, run in the release clone after the sign-off run, gave reports
equal to that run's (the files compared byte for byte: the four closure path tables, the three unit cell tables and the unit power table). The worst paths by class are therefore those
of run 15, section 5.
