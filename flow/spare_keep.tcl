# -----------------------------------------------------------------------------
# spare_keep.tcl    Spare cells, revision ties and read gates held
# -----------------------------------------------------------------------------

# Sourced before the floorplan stage removes dead logic and splits tie nets.
# Every spare cell (spare_*) and revision tie cell (u_regs.u_revision.*) gets
# dont_touch, and so does each net that one of their tie cells drives, so that
# no stage merges, resizes, buffers, moves or removes them, and no tie net is
# split or shared. The spare flip-flops lose dont_touch only while the clock
# tree is built (cts.tcl) and get it back after (post_cts.tcl), since the tree
# builder cannot connect the clock of a dont_touch cell.

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_set.spare_c*.spare_* $name]
        || [string match u_regs.u_revision.rev_* $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

set spare_count 0
set tie_nets 0
foreach inst [spare_cells] {
  $inst setDoNotTouch 1
  incr spare_count
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $net setDoNotTouch 1
        incr tie_nets
      }
    }
  }
}
# Every cell of the place list (flow/spare_places.csv) must be found
set csv [open $::env(SPARE_PLACES)]
set expected 0
foreach line [split [read $csv] \n] {
  if {$line ne "" && ![string match #* $line] && ![string match instance,* $line]} {
    incr expected
  }
}
close $csv
if {$spare_count != $expected} {
  utl::error FLW 971 "Found $spare_count spare and revision cells, the place list holds $expected."
}
utl::info FLW 972 "Held $spare_count spare and revision cells and $tie_nets tie nets with dont_touch."

# The read gates of the SRAM wrappers stay as written, 48 a wrapper. The
# repair would otherwise merge them into the controller's OR and pull the
# toggling read data out of the channels.
set read_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_*.g_read_gate*.u_gate [$inst getName]]} {
    $inst setDoNotTouch 1
    incr read_gates
  }
}
if {$read_gates != 480} {
  utl::error FLW 967 "Found $read_gates read gates in the SRAM wrappers, expected 480."
}
utl::info FLW 968 "Held $read_gates read gates of the SRAM wrappers with dont_touch."
