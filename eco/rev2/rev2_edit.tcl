# -----------------------------------------------------------------------------
# rev2_edit.tcl    Netlist edits of rev2 on the routed base
# -----------------------------------------------------------------------------

# Reads the base's final DEF, rewires spare cells and revision ties, and
# writes the edited DEF with every wire of the base still in place, and the
# list of nets whose pins changed for the routing step.

foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_BASE_DEF)

set block [ord::get_db_block]
set out   $::env(REV2_OUT)

proc fail {message} {
  puts "ERROR rev2_edit: $message"
  exit 1
}

# Names read from a DEF keep the escapes of their brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    fail "no net $name in the base"
  }
  return $net
}

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    fail "no cell $name in the base"
  }
  return $inst
}

proc iterm {inst_name pin} {
  set iterm [[inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $inst_name/$pin"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Nets that the change joins
# -----------------------------------------------------------------------------

# Names of the base's synthesized netlist. Each is checked by its structure
# first, so that a base built from other RTL stops the change here.
proc source_through_buffers {net} {
  set inversions 0
  while 1 {
    set drv [driver $net]
    if {$drv eq "NULL"} {
      fail "[$net getName] has no driver"
    }
    set master [[[$drv getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [plain [[$drv getInst] getName]] $inversions]
    }
    set net [[[$drv getInst] findITerm A] getNet]
  }
}

proc expect_source {name register inverted} {
  lassign [source_through_buffers [net $name]] source inversions
  if {$source ne $register || $inversions % 2 != $inverted} {
    fail "$name is not [expr {$inverted ? "the inverse of " : ""}]$register (found $source, $inversions inversions)"
  }
}

proc d_driver {register} {
  set drv [driver [[iterm $register D] getNet]]
  return [$drv getInst]
}

proc expect_load {net_name inst_name pin} {
  if {[[iterm $inst_name $pin] getNet] ne [net $net_name]} {
    fail "$inst_name/$pin is not on $net_name"
  }
}

expect_source net11891  {u_sym_in.dropped_q$_DFF_PP0_} 1
expect_source _02250_   {u_est_wr.dropped_q$_DFF_PP0_} 1
expect_source net15656  {u_axi.wr_data[4]$_DFFE_PP_} 0
expect_source {u_axi.wr_data[5]} {u_axi.wr_data[5]$_DFFE_PP_} 0

# The write decode of SAT_FLAGS clears flag 0 through the gate before the
# flag's next-state gate, and the read-address decode selects flag 0
set next_0 [d_driver {u_regs.sat_flags_q[0]$_DFF_PP0_}]
set clear_0 [[driver [[$next_0 findITerm A1] getNet]] getInst]
expect_load _03435_ [$clear_0 getName] A
expect_load _02761_ _36168_ A1
expect_load {u_regs.sat_flags_q[0]} _36168_ A2

# Read value bits 4 and 5 ahead of the gates that take the read enable
set cut_4 [[driver [[[d_driver {u_regs.rd_data[4]$_DFFE_PP0P_}] findITerm B1] getNet]] getInst]
set cut_5 [[driver [[[d_driver {u_regs.rd_data[5]$_DFFE_PP0P_}] findITerm B1] getNet]] getInst]
if {[$cut_4 getName] ne "_36157_" || [$cut_5 getName] ne "_36342_"} {
  fail "the read value gates of bits 4 and 5 are [$cut_4 getName] and [$cut_5 getName]"
}
expect_load _02755_ _36157_ B
expect_load _02940_ _36342_ B_N

# -----------------------------------------------------------------------------
# Flags and their clusters
# -----------------------------------------------------------------------------

# Each flag: its bit, the cluster that the RTL patch names, the inverted drop
# pulse, the write-data bit, the read value and the pin that takes it now
set flags {
  {bit 4 name sym_drop cluster spare_c47 drop_n net11891 data net15656
   value _02755_ cut {_36157_ B}}
  {bit 5 name set_drop cluster spare_c23 drop_n _02250_ data {u_axi.wr_data[5]}
   value _02940_ cut {_36342_ B_N}}
}
set write_flags _03435_
set read_select _02761_

# A cluster is free while its flip-flop's D is on its own tie net
proc free_clusters {} {
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_set\.(spare_c[0-9]+)\.spare_dff$} $name -> cluster]} {
      continue
    }
    if {[[[$inst findITerm D] getNet] getName] eq "spare_set.$cluster.spare_lo"} {
      lappend free [list $cluster {*}[center [$inst findITerm D]]]
    }
  }
  return $free
}

# The nearest free cluster to the logic that a flag joins, by the centre of
# the drivers and the cut pin
proc nearest_cluster {flag} {
  set points {}
  foreach name [list [dict get $flag drop_n] [dict get $flag data] $::write_flags \
                  $::read_select [dict get $flag value]] {
    lappend points [center [driver [net $name]]]
  }
  lappend points [center [iterm {*}[dict get $flag cut]]]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 1e18
  foreach cluster [free_clusters] {
    lassign $cluster name cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set changed [dict create]

proc note {net_name kind pin} {
  set box [[iterm {*}[split $pin /]] getBBox]
  dict lappend ::changed $net_name "$kind $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Moves a pin to another net, keeping the base's nets: a spare output keeps
# its open net as the new net
proc move {inst_name pin net_name} {
  set iterm [iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note [$old getName] lost $inst_name/$pin
    $iterm disconnect
  }
  $iterm connect [net $net_name]
  note $net_name gained $inst_name/$pin
}

proc output_net {inst_name pin} {
  set net [[iterm $inst_name $pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    fail "$inst_name/$pin has no open net of its own"
  }
  return [$net getName]
}

foreach flag $flags {
  lassign [nearest_cluster $flag] cluster distance
  if {$cluster ne [dict get $flag cluster]} {
    fail "the nearest free cluster to [dict get $flag name] is $cluster, the RTL patch takes [dict get $flag cluster]"
  }
  puts [format "rev2_edit: %s in %s, %.1f um from the logic it joins" [dict get $flag name] $cluster $distance]
  set prefix spare_set.$cluster

  set clear  [output_net $prefix.spare_and2 X]
  set flag_n [output_net $prefix.spare_inv_0 Y]
  set next   [output_net $prefix.spare_o21ai Y]
  set read_n [output_net $prefix.spare_a21oi Y]
  set read   [output_net $prefix.spare_inv_1 Y]
  set q      [[[iterm $prefix.spare_dff Q] getNet] getName]

  # Clear term, write decode and data bit
  move $prefix.spare_and2 A $write_flags
  move $prefix.spare_and2 B [dict get $flag data]

  # Next state: drop or (flag and not clear)
  move $prefix.spare_inv_0 A $q
  move $prefix.spare_o21ai A1 $clear
  move $prefix.spare_o21ai A2 $flag_n
  move $prefix.spare_o21ai B1 [dict get $flag drop_n]
  move $prefix.spare_dff D $next

  # Read value: base value or (read decode and flag)
  move $prefix.spare_a21oi A1 $read_select
  move $prefix.spare_a21oi A2 $q
  move $prefix.spare_a21oi B1 [dict get $flag value]
  move $prefix.spare_inv_1 A $read_n
  move {*}[dict get $flag cut] $read
}

# Revision 0x02. Bit 1's net changes driver with the open net of its pair's
# tie-high. Bit 0's pair is shut in: the base routed a neighbour's Metal2 on
# the only track over rev_lo_0's output, so bit 0's load takes the tie-low of
# the nearest bit that reads 0 in both revisions, and rev_hi_0 keeps its
# wire up to the load.
set hi u_regs.u_revision.rev_hi_1
set lo u_regs.u_revision.rev_lo_1
set hi_net [[iterm $hi L_HI] getNet]
set lo_net [[iterm $lo L_LO] getNet]
if {[llength [$hi_net getITerms]] != 1 || [llength [$lo_net getITerms]] != 2} {
  fail "revision bit 1 does not have one driven net and one open net"
}
set hi_name [$hi_net getName]
set lo_name [$lo_net getName]
[iterm $hi L_HI] disconnect
[iterm $lo L_LO] disconnect
[iterm $hi L_HI] connect $lo_net
[iterm $lo L_LO] connect $hi_net
note $hi_name lost $hi/L_HI
note $hi_name gained $lo/L_LO
note $lo_name lost $lo/L_LO
note $lo_name gained $hi/L_HI

proc revision_load {bit} {
  set driver_pin [expr {$bit == 0 ? "L_HI" : "L_LO"}]
  set driver_cell u_regs.u_revision.rev_[expr {$bit == 0 ? "hi" : "lo"}]_$bit
  set net [[iterm $driver_cell $driver_pin] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    fail "revision bit $bit has [llength $loads] loads"
  }
  return $loads
}

set load_0 [revision_load 0]
lassign [center $load_0] x0 y0
set best ""
set best_distance 1e18
foreach bit {2 3 4 5 6 7} {
  lassign [center [revision_load $bit]] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  if {$distance < $best_distance} {
    set best $bit
    set best_distance $distance
  }
}
set zero_net [[[revision_load $best] getNet] getName]
set load_name "[[$load_0 getInst] getName]/[[$load_0 getMTerm] getName]"
puts [format "rev2_edit: revision bit 0 load %s takes bit %d's tie-low, %.1f um away" \
  $load_name $best [expr {$best_distance / 1000.0}]]
move [[$load_0 getInst] getName] [[$load_0 getMTerm] getName] $zero_net

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# One line a net: its name, then each pin that it gained or lost, and every
# pin that it has now with the box of its cell's pin shapes
set handle [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [net $name]
  puts $handle "net $name"
  foreach entry [dict get $changed $name] {
    puts $handle "  $entry"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $handle "  pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $handle
puts "rev2_edit: [dict size $changed] nets changed their pins"

write_def $out/edited.def
puts "rev2_edit: done"
