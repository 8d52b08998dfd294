# -----------------------------------------------------------------------------
# macro_place.tcl    SRAM column against the east edge of the core
# -----------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]

set channel     80.0
set back_gap    10.0
set halo        5.0

# Pairs from north to south. The first of each pair is the upper macro, kept
# unrotated so that its pin edge (south) faces the channel; the lower one is
# mirrored about the x axis to face it from below.
set pairs {
  {u_est0  u_est1}
  {u_rot0a u_rot0b}
  {u_rot1a u_rot1b}
  {u_fba   u_fbb}
  {u_inbuf0 u_inbuf1}
}

# Macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    regsub {[./]u_macro$} [$inst getName] {} wrapper
    dict set macros $wrapper $inst
  }
}
if {[dict size $macros] != 10} {
  utl::error FLW 901 "Expected 10 SRAM macros, found [dict size $macros]."
}

set master       [[lindex [dict values $macros] 0] getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Column geometry
set pair_pitch [expr {2 * $macro_height + $channel + $back_gap}]
set column_height [expr {5 * $pair_pitch - $back_gap}]
if {$column_height > $core_uy - $core_ly} {
  utl::error FLW 902 "SRAM column of $column_height um exceeds the core height."
}
set column_x [expr {$core_ux - $macro_width}]

# Place from the south edge of the core upwards
set y $core_ly
foreach pair [lreverse $pairs] {
  lassign $pair upper lower
  set upper_y [expr {$y + $macro_height + $channel}]
  foreach {name y_um orient} [list $lower $y MX $upper $upper_y R0] {
    set inst [dict get $macros $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($column_x * $dbu)}] [expr {round($y_um * $dbu)}]
    $inst setPlacementStatus FIRM
  }
  set y [expr {$upper_y + $macro_height + $back_gap}]
}

# Keep-outs: a halo around every macro for pin access, and a blockage over
# each gap between back-to-back pairs
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set ly [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set ux [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set uy [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
}
foreach pair [lrange $pairs 0 end-1] next [lrange $pairs 1 end] {
  set above [[dict get $macros [lindex $pair 1]] getBBox]
  set below [[dict get $macros [lindex $next 0]] getBBox]
  odb::dbBlockage_create $block [expr {[$above xMin] - round($halo * $dbu)}] [$below yMax] \
    [$above xMax] [$above yMin]
}
