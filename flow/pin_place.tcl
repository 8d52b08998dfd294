# -----------------------------------------------------------------------------
# pin_place.tcl    Port pins at the places of the pin list
# -----------------------------------------------------------------------------

# Every signal pin stands where release 1.2 put it (flow/pin_places.csv,
# written once by flow/pin_list.py), so that macro moves leave the pins
# alone. Supply ports are left to the power grid.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Pin list
set csv  [open $::env(PIN_PLACES)]
set rows [dict create]
foreach line [split [read $csv] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 9} {
    utl::error FLW 981 "Pin list line \"$line\" does not have nine fields."
  }
  set name [lindex $fields 0]
  if {[dict exists $rows $name]} {
    utl::error FLW 982 "Pin $name is listed twice."
  }
  if {[lindex $fields end] ne "N"} {
    utl::error FLW 983 "Pin $name is listed in orientation [lindex $fields end], only N can be placed."
  }
  dict set rows $name [lrange $fields 1 end-1]
}
close $csv

# Ports against rows
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $rows [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
if {$unlisted ne {}} {
  utl::error FLW 984 "Ports with no row in the pin list ([llength $unlisted]): [lrange $unlisted 0 9]"
}
set strangers [lmap name [dict keys $rows] {
  if {[$block findBTerm $name] ne "NULL"} continue
  set name
}]
if {$strangers ne {}} {
  utl::error FLW 985 "Rows of the pin list with no port ([llength $strangers]): [lrange $strangers 0 9]"
}

# Placement
dict for {name row} $rows {
  lassign $row layer x_low y_low x_high y_high x y
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {$x + ($x_low + $x_high) / 2.0}] [expr {$y + ($y_low + $y_high) / 2.0}]] \
    -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}

# Every pin as listed: one shape, on its layer, at its place, fixed
set moved {}
dict for {name row} $rows {
  lassign $row layer x_low y_low x_high y_high x y
  set want [list $layer \
    [expr {round(($x + $x_low) * $dbu)}] [expr {round(($y + $y_low) * $dbu)}] \
    [expr {round(($x + $x_high) * $dbu)}] [expr {round(($y + $y_high) * $dbu)}] FIRM]
  set have {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend have [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    }
  }
  if {$have ne [list $want]} {
    lappend moved "$name ($have)"
  }
}
if {$moved ne {}} {
  utl::error FLW 986 "Pins placed otherwise than listed ([llength $moved]): [lrange $moved 0 4]"
}
utl::info FLW 987 "Placed [dict size $rows] pins from the pin list."
