# -----------------------------------------------------------------------------
# rev2_route.tcl    Routing of the new branches of rev2
# -----------------------------------------------------------------------------

# A scratch session on the edited DEF. Every net that rev2 leaves alone
# becomes a special net with its wires as special wires, so the router sees
# them as fixed shapes and can neither move nor reroute them (an incremental
# detailed route of the routed database also moves neighbours and clock
# trunks). A changed net keeps its base wiring the same way, and only its new
# pins are routed, to a pin placed on its kept wiring (the tap). What the
# router adds is written out alone and spliced into the edited DEF.

foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_PRUNED_DEF)

set block [ord::get_db_block]
set out   $::env(REV2_OUT)

proc fail {message} {
  puts "ERROR rev2_route: $message"
  exit 1
}

# Wires as special wires of the same net
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# -----------------------------------------------------------------------------
# Changed nets and their taps
# -----------------------------------------------------------------------------

set gained [dict create]
set handle [open $::env(REV2_CHANGED)]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    net    { set name [lindex $fields 1]; dict set gained $name {} }
    gained { dict lappend gained $name [lindex $fields 1] }
  }
}
close $handle

set taps [dict create]
set handle [open $::env(REV2_TAPS)]
while {[gets $handle line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 4} {
    dict set taps [lindex $fields 0] [lrange $fields 1 3]
  }
}
close $handle

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

set routed {}
dict for {name pins} $gained {
  set net [find_net $name]
  if {![dict exists $taps $name]} {
    # A net that only lost pins keeps its trimmed wiring as it is
    if {[$net getWire] eq "NULL"} {
      lappend routed $net
    }
    continue
  }
  lappend routed $net

  # The pins that the net had keep their base wiring; only the new pins and
  # the tap are left for the router
  hold_wiring $net
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string map {\\ ""} $pin] ni [string map {\\ ""} $pins]} {
      $iterm disconnect
    }
  }
  lassign [dict get $taps $name] layer_name x y
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $net rev2_tap_[llength $routed]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $routed} {
    continue
  }
  hold_wiring $net
  $net setSpecial
  incr held
}
puts "rev2_route: [llength $routed] nets routed, $held held"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal5 and above stay as the base has them
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $out/route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Branches alone
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[$net getSigType] ni {POWER GROUND}} {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match rev2_tap_* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_def $out/branches.def
puts "rev2_route: done"
