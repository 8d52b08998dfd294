..
   -----------------------------------------------------------------------------
   14_clock_slew_limit.rst    Clock-path slew limit and the tree that meets it
   -----------------------------------------------------------------------------

==================================
Run 14: Clock-Path Slew Limit
==================================

1. Cause
========

The constraints set no clock-path slew limit, so the clock slew check
(make check-clock-slew) found no limit and passed with nothing to judge. The
hold figures of the SRAMs that sized the early SRAM branch hold only up to a
clock slew of 0.15 ns (Koloa-THP Specification, section 11.4). To measure the
tree as it stood, the layout of commit a67e275 (the layout of run record
Sign-Off on the Approved Liberty, 1,975 hold buffers) was rebuilt in a
separate build folder and read with the new check. At the slow corner 32
clock-tree pins were over 0.15 ns, the worst 0.177 ns at the input of a leaf
buffer.

2. Fix
======

Commit 28b081f sets a limit of 0.15 ns on every clock in both modes with
set_max_transition -clock_path. The tree builder reads the limit from the
constraints and aims at it, so flow/cts.tcl and flow/post_cts.tcl needed no
change. Commit c3a0a25 makes the ECO sizing of the AXI tree refuse a size
that adds a slew violation, so that the balance of the AXI tree against the
core tree cannot break the limit. Commit fc49a09 drops the scan lockup
latch section of the functional constraints, which could match nothing.

The check now runs at the slow, typical and fast corners in both modes. It
fails where the constraints set no limit, where a clock has none, where a
pin on a clock net is reached by no clock and where no pin is found.
check-clock-slew-no-limit-fails runs it on a copy of the constraints
without the limit and expects it to fail.

3. Result
=========

Commit c3a0a25 was built from placement to the hand-off views in a separate
build folder at 4 threads. The worst clock-path slew of each kind of pin is
given in the table below, in ns. Both modes give the same figures.

===============  =======  ========  =======  =========  =======  ==========
Corner           Ports    Buffers   Gates    Registers  Macros   Against
                                                                 0.150
===============  =======  ========  =======  =========  =======  ==========
slow             0.060    0.134     0.108    0.113      0.041    pass
typical          0.037    0.099     0.070    0.074      0.026    pass
fast             0.025    0.082     0.050    0.050      0.017    pass
slow, a67e275    0.126    0.177     0.084    0.092      0.075    32 pins
===============  =======  ========  =======  =========  =======  ==========

A sign-off run of the timing and electrical groups on that layout
(--only timing,electrical) passed every check in them. The figures before
and after are given in the table below.

=====================================  ===============  ===============
Figure                                 a67e275          c3a0a25
=====================================  ===============  ===============
Setup slack, func, slow                +0.533 ns        +0.523 ns
Hold slack, worst mode, fast           +0.065 ns        +0.057 ns
Clock-pin slew at typical (sign-off)   58.3 ps          73.7 ps
Hold buffers, share of cell area       2.26%            1.64%
=====================================  ===============  ===============

The tree builder now aims at 115.5 ps at the register clock pins at the
slow corner, against 92.5 ps before, which costs about 8 ps of hold and
10 ps of setup. check-clock-skew passed (-0.054 to +0.069 ns at the slow
corner), check-place was clean, check-clock-slew-fails failed on 9,321 pins
over a limit of 20 ps, and check-clock-slew-no-limit-fails failed with no
limit found.

4. Not Checked
==============

No whole sign-off was run on this layout, so the record check was not
compared. The shift constraints carry their own copy of the limit, and the
check fails a mode that has none but does not compare the two values.
