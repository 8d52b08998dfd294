# -----------------------------------------------------------------------------
# spare_place.tcl    Spare clusters and revision ties placed and fixed
# -----------------------------------------------------------------------------

# Places every cell of flow/spare_places.csv (written by flow/spare_grid.py)
# at its lower-left corner, in the orientation of its row, with status FIRM,
# before global placement, so that the placer and every later stage leave it
# where it is. A place off the rows, or a cell missing, stops the flow.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Row orientation by row origin y
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

set csv [open $::env(SPARE_PLACES)]
set placed 0
foreach line [split [read $csv] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] name master x_um y_um
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "Spare cell $name of the place list is not in the design."
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 974 "Spare cell $name is a [[$inst getMaster] getName], the place list says $master."
  }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  if {![dict exists $row_orient $y]} {
    utl::error FLW 975 "Spare cell $name at y = $y_um um stands on no row."
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
close $csv
utl::info FLW 976 "Placed and fixed $placed spare and revision cells."
