..
   -----------------------------------------------------------------------------
   05_power_grid.rst    TopMetal1 strap pitch against the IR drop limit
   -----------------------------------------------------------------------------

===================================
Run 05: TopMetal1 Strap Pitch
===================================

1. Cause
========

A static IR estimate of the placed design (``make ir-check``) read a worst
drop of 2.58% on VDD and 2.46% on VSS with the platform's TopMetal1 pitch of
75.6 um, against the limit of 3% on each rail. The estimate is vectorless
(inputs toggle in one cycle of five, 0.195 W) and leaves out the clock tree,
which is not built yet, so the real drop will be higher. The average drop
was only 1.2 mV, so the worst points lie on Metal1 rails midway between two
straps, where the rail resistance sets the drop.

2. Fix
======

The TopMetal1 straps now run at 37.8 um, half the pitch, which halves the
length of rail between vias. TopMetal1 carries no signals, so only the via
stacks down to Metal1 take routing tracks.

3. Result
=========

The table below compares the two grids on the same netlist and placement
settings.

=====================================  ===========  ===========
Figure                                 75.6 um      37.8 um
=====================================  ===========  ===========
Worst IR drop, VDD                     2.58%        0.95%
Worst IR drop, VSS                     2.46%        0.92%
Global route resource (tracks)         1,624,800    1,553,249
Global route use                       18.3%        19.1%
Fullest region                         92%          91%
Global route overflow                  0            0
Worst setup slack, core paths (ns)     +0.62        +0.63
=====================================  ===========  ===========

The straps also no longer meet the end of a cut row beside the SRAM column,
where the old grid could not place a via stack.

4. Not Checked
==============

The drop was not computed with the workload's activity, the clock tree or
the feed points that sign-off uses, so it stays an estimate.
