# -----------------------------------------------------------------------------
# check_place.tcl    Checks of the placed database
# -----------------------------------------------------------------------------

set failures {}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query of the SDC is counted, so that a pattern which finds no
# port, pin, cell, net or clock fails here instead of passing as a warning.
# A query with -quiet states that it may find nothing.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [checked_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints and other gaps in the constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set setup_report $::env(CHECK_OUT)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_report
set handle [open $setup_report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend failures "constraint gaps, see $setup_report"
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Standard cells legal and clear of the macros
set placement_report $::env(CHECK_OUT)/check_placement.txt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  lappend failures "illegal placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend failures "cell [$inst getName] is not placed"
    continue
  }
  set a [$inst getBBox]
  foreach macro $macros {
    set b [$macro getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "cell [$inst getName] overlaps macro [$macro getName]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# Verdict
set handle [open $::env(CHECK_OUT)/check_place.txt w]
foreach failure $failures {
  puts $handle $failure
}
close $handle
if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts "check_place: clean"
