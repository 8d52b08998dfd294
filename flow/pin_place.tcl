# -----------------------------------------------------------------------------
# pin_place.tcl    Port pins opposite the channels they feed
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# Centre of the channel between a pair, from the placed macros
proc channel_centre {upper lower} {
  set block [ord::get_db_block]
  set top    [[$block findInst $upper.u_macro] getBBox]
  set bottom [[$block findInst $lower.u_macro] getBBox]
  return [expr {([$top yMin] + [$bottom yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# Pins in order along an edge, centred on a point, at a pitch of whole tracks
proc place_row {ports layer edge centre pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set track [expr {$edge eq "west" ? 0.42 : 0.48}]
  set first [expr {round($first / $track) * $track}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set column_x [expr {[[[$block findInst u_est0.u_macro] getBBox] xMin] / double($dbu)}]
set band_centre [expr {([[$block getCoreArea] xMin] / double($dbu) + $column_x) / 2.0}]

# West edge, south to north, in the framer's and the IFFT's port order.
# Symbol pins face the input-buffer channel, IFFT pins span the two
# rotation channels.
set symbol_ports [ports_in_order {sym_data sym_last sym_valid sym_ready}]
place_row $symbol_ports Metal3 west [channel_centre u_inbuf0 u_inbuf1] 1.68

set ifft_ports [ports_in_order {ifft_data ifft_last ifft_valid ifft_ready}]
set rot1_centre [channel_centre u_rot1a u_rot1b]
set rot0_centre [channel_centre u_rot0a u_rot0b]
set ifft_pitch  [expr {floor(($rot0_centre - $rot1_centre) / ([llength $ifft_ports] - 1) / 0.42) * 0.42}]
place_row $ifft_ports Metal3 west [expr {($rot0_centre + $rot1_centre) / 2.0}] $ifft_pitch

# North edge, west to east: AXI4-Lite over the register interface, then the
# report stream over the estimate buffers
set axi_ports [ports_in_order {
  s_axi_aclk s_axi_aresetn
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}]
place_row $axi_ports Metal4 north $band_centre 2.88

set report_ports [ports_in_order {rpt_clk rpt_rst_n rpt_data rpt_valid rpt_last rpt_ready}]
set macro_width [expr {[[[$block findInst u_est0.u_macro] getMaster] getWidth] / double($dbu)}]
place_row $report_ports Metal4 north [expr {$column_x + $macro_width / 2.0}] 2.88

# South edge, west to east: clock, reset and test
set test_ports [ports_in_order {clk rst_n scan_en test_mode scan_in scan_out}]
place_row $test_ports Metal4 south $band_centre 2.88

# Every port must have a pin now
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 912 "Port [$bterm getName] has no pin."
  }
}
