======================================
rev2: drop flags and revision 0x02
======================================

rev2 is the first metal-only change on the base of release 1.2 and makes
release 1.3. It adds SAT_FLAGS[4] SYM_DROP and SAT_FLAGS[5] SET_DROP and
sets the revision to 0x02, so that ID reads 0x4B545002 (Koloa-THP Interface
Specification, sections 4.1 and 4.2; Koloa-THP Specification, section
10.6). The base's RTL, testbench, constraints, flow and sign-off
configuration are not edited, so make still builds release 1.2 byte for
byte, and rev2 is applied to it.

Files
=====

The table below lists the files of the change.

==================== ========================================================
File                 Content
==================== ========================================================
rtl.patch            the flag logic in thp_regs, the clusters spare_c47 and
                     spare_c23 as thp_spare_cluster_ff, the revision ties
tb.patch             the patched testbench, with the test drop_flags
design.json          the design description of the patched copy
used_spares.txt      the spare cells that rev2 takes, for make spare-cells
rev2_edit.tcl        netlist edits on the base's final DEF
def_wiring.py        trims, taps and splices the wiring of the changed nets
rev2_route.tcl       routes the new branches with every other net held
rev2_write.tcl       the database of the result for the report step
lef_same.py          the LEF of the rev2 views against the base's
rev2.mk              the make targets below
==================== ========================================================

Targets
=======

make applies every patch to a copy of rtl/, tb/ and model/ under
build/rev2/src, and stops when one does not apply to the base. The
reference model of model/ holds no register state, so it needs no patch;
the register model that follows the change is the testbench's. The targets
below build on a built base.

==================== ========================================================
Target               Result
==================== ========================================================
rev2-src             the patched copy
rev2-synth           the patched RTL resynthesized, the equivalence reference
eco-rev2             the rev2 layout and its GDS, from the base's final layout
rev2-handoff         the hand-off views of release 1.3, read back, and the
                     LEF compared with the base's
rev2-own-checks      every own check on the rev2 layout
signoff-rev2         all of the above and sign-off of koloa_thp_rev2
rev2-picture         runs/routed_rev2.png, the used clusters ringed in black
ci-signoff-rev2      lock, design, bench, mutants and coverage of the copy
==================== ========================================================

make signoff runs the base's sign-off and own checks first and then
signoff-rev2.

Layout change
=============

rev2_edit.tcl reads the base's final DEF, checks the nets that it joins by
their structure (each drop pulse back to its register, the data bit back to
the AXI register, the decodes by the flags they serve), picks for each flag
the free cluster nearest to the logic that it joins, and fails when that is
not the cluster that the RTL patch names. It then moves pins between nets.
Each spare output keeps its open net, which becomes the new net, so no net
is added or removed. It writes the edited DEF and the list of the nets whose
pins changed.

def_wiring.py keeps, of each changed net's base wiring, the paths that still
join its pins and every shape on Metal5 or Via4, and drops the rest. For a
net that gained pins it picks the point of the kept wiring on Metal2 to
Metal4 nearest to the new pins (the tap). rev2_route.tcl turns every other
net into a special net with its wires as special wires, holds each changed
net's kept wiring the same way, and routes only the new pins to a pin placed
on the tap, on Metal1 to Metal4. The router therefore cannot move any other
net or clock trunk. Only what it adds is written out and spliced into the
edited DEF, and every net that rev2 does not change is compared with the
base's text.

The router reports spacing and short markers in the scratch session where a
changed net's held wiring covers a pin that the session took off the net.
Those pins are on that net in the real layout, so the markers are not
faults there. The layout's own DRC and LVS are sign-off's.
