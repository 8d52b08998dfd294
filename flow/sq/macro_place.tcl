# -----------------------------------------------------------------------------
# macro_place.tcl    SRAM places of the derivative from its list
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set halo     5.0
set back_gap 10.0

# Macro list: wrapper, lower-left corner in um, R0 or MX
set csv  [open $::env(MACRO_PLACES)]
set rows {}
foreach line [split [read $csv] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance,* $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 4 || [lindex $fields 3] ni {R0 MX}} {
    utl::error FLW 991 "Macro list line \"$line\" is not wrapper,x,y,R0|MX."
  }
  lappend rows $fields
}
close $csv
if {[llength $rows] != 10} {
  utl::error FLW 992 "Macro list holds [llength $rows] macros, not 10."
}

# Placement
set placed {}
foreach row $rows {
  lassign $row wrapper x y orient
  set inst [$block findInst $wrapper.u_macro]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    utl::error FLW 993 "No SRAM $wrapper.u_macro."
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 994 "$wrapper.u_macro lies outside the core."
  }
  lappend placed $inst
}

# Keep-outs: a halo around every macro for pin access, and a blockage over
# every gap of up to the back gap between two macros, where no cell could be
# reached
foreach inst $placed {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}] \
    [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}] \
    [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}] \
    [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
}
set gap [expr {round($back_gap * $dbu)}]
set gaps 0
foreach a $placed {
  foreach b $placed {
    if {$a eq $b} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    # b above a, or b east of a, by up to the back gap
    set low  [expr {max([$p xMin], [$q xMin])}]
    set high [expr {min([$p xMax], [$q xMax])}]
    if {$high > $low && [$q yMin] >= [$p yMax] && [$q yMin] - [$p yMax] <= $gap} {
      odb::dbBlockage_create $block $low [$p yMax] $high [$q yMin]
      incr gaps
    }
    set low  [expr {max([$p yMin], [$q yMin])}]
    set high [expr {min([$p yMax], [$q yMax])}]
    if {$high > $low && [$q xMin] >= [$p xMax] && [$q xMin] - [$p xMax] <= $gap} {
      odb::dbBlockage_create $block [$p xMax] $low [$q xMin] $high
      incr gaps
    }
  }
}
utl::info FLW 995 "Placed [llength $placed] SRAMs from the macro list, $gaps gaps blocked."
