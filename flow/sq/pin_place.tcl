# -----------------------------------------------------------------------------
# pin_place.tcl    Derivative's pins from its list, or from its macros
# -----------------------------------------------------------------------------

# Once the floorplan was fixed, the pins were written into a list
# (PIN_PLACES, by flow/pin_list.py), so that a later macro move leaves them
# where they are. With no list, each group is placed against the macros as
# below, which is how the list was made.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
  source [file join [file dirname [file dirname [info script]]] pin_place.tcl]
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  5.0

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Bits of a bus, lowest first, or the scalar port of that name
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 911 "No port matches $name."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

proc macro_box {wrapper} {
  return [[[ord::get_db_block] findInst $wrapper.u_macro] getBBox]
}

# Centre of the channel between a pair, from the placed macros
proc channel_centre {upper lower} {
  return [micron [expr {([[macro_box $upper] yMin] + [[macro_box $lower] yMax]) / 2.0}]]
}

# Widest stretch of the north or south core edge west of the column that no
# macro touching that edge covers, as {low high} in um
proc free_stretch {edge west east} {
  set core [[ord::get_db_block] getCoreArea]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {($edge eq "north" && [$box yMax] == [$core yMax]) ||
        ($edge eq "south" && [$box yMin] == [$core yMin])} {
      lappend taken [list [expr {[micron [$box xMin]] - $::halo}] [expr {[micron [$box xMax]] + $::halo}]]
    }
  }
  set best {0 0}
  set start $west
  foreach span [lsort -real -index 0 $taken] {
    lassign $span low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($low, $east)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$east - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $east]
  }
  return $best
}

# Pins in order along an edge, centred on a point, at a pitch of whole tracks
proc place_row {ports layer edge centre pitch} {
  set die   [[ord::get_db_block] getDieArea]
  set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set track [expr {$edge eq "west" ? 0.42 : 0.48}]
  set first [expr {round($first / $track) * $track}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list [micron [$die xMin]] $along] }
      north { set location [list $along [micron [$die yMax]]] }
      south { set location [list $along [micron [$die yMin]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# The column is the set of macros against the east edge of the core
set column_x [micron [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getBBox] xMax] == [$core xMax]} {
    set column_x [expr {min($column_x, [micron [[$inst getBBox] xMin]])}]
  }
}
set west_x [micron [$core xMin]]

# West edge, south to north, in the framer's and the IFFT's port order.
# Symbol pins face the input-buffer channel, IFFT pins span the two
# rotation channels.
set symbol_ports [ports_in_order {sym_data sym_last sym_valid sym_ready}]
place_row $symbol_ports Metal3 west [channel_centre u_inbuf0 u_inbuf1] 1.68

set ifft_ports [ports_in_order {ifft_data ifft_last ifft_valid ifft_ready}]
set rot1_centre [channel_centre u_rot1a u_rot1b]
set rot0_centre [channel_centre u_rot0a u_rot0b]
set ifft_pitch  [expr {floor(abs($rot0_centre - $rot1_centre) / ([llength $ifft_ports] - 1) / 0.42) * 0.42}]
place_row $ifft_ports Metal3 west [expr {($rot0_centre + $rot1_centre) / 2.0}] $ifft_pitch

# North edge, west to east: AXI4-Lite over the widest free stretch west of
# the column, then the report stream over the column
set axi_ports [ports_in_order {
  s_axi_aclk s_axi_aresetn
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}]
lassign [free_stretch north $west_x [expr {$column_x - $halo}]] low high
place_row $axi_ports Metal4 north [expr {($low + $high) / 2.0}] 2.88

set report_ports [ports_in_order {rpt_clk rpt_rst_n rpt_data rpt_valid rpt_last rpt_ready}]
place_row $report_ports Metal4 north [expr {($column_x + [micron [$core xMax]]) / 2.0}] 2.88

# South edge, west to east: clock, reset and test over the widest free
# stretch west of the column
set test_ports [ports_in_order {clk rst_n scan_en test_mode scan_in scan_out}]
lassign [free_stretch south $west_x [expr {$column_x - $halo}]] low high
place_row $test_ports Metal4 south [expr {($low + $high) / 2.0}] 2.88

# Every port must have a pin now
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 912 "Port [$bterm getName] has no pin."
  }
}
utl::info FLW 913 "Placed the pins against the macros."
