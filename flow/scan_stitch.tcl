# -----------------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by placed location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8
set band_height [expr {round(40.0 * $dbu)}]

# Port that a clock net comes from, through buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set input  [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm  [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# A spare flip-flop's Q net, which synthesis left without a load, is named
# after it like every spare net
proc q_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    with_dont_touch_lifted $flop NULL {$iterm connect $net}
  } elseif {[spare $flop] && [$net getName] ne "[$flop getName]_scan_q"} {
    $net rename [$flop getName]_scan_q
  }
  return $net
}

proc spare {flop} {
  return [string match spare_* [$flop getName]]
}

# Spare flip-flops and their tie nets are dont_touch (spare_keep.tcl), which
# odb holds against any change of a connection: it is lifted for one change
proc with_dont_touch_lifted {inst net script} {
  set inst_held [$inst isDoNotTouch]
  set net_held  [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_held} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  $inst setDoNotTouch $inst_held
  if {$net_held} {
    $net setDoNotTouch 1
  }
}

# Scan input of a flop from a net, in place of the tie that synthesis gave it
proc connect_scan_in {flop net} {
  set iterm [$flop findITerm SCD]
  with_dont_touch_lifted $flop [$iterm getNet] {
    $iterm disconnect
    $iterm connect $net
  }
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
      utl::error FLW 931 "No clock port found for [$inst getName]."
    }
    dict lappend domains $source $inst
  }
}

# A flop whose output feeds only the D pin of one flop of its own domain (a
# synchronizer's first stage, or any shift stage) is followed by that flop in
# its chain, so that no chain ends on such a stage.
set follower [dict create]
set followed [dict create]
foreach source [dict keys $domains] {
  set members [dict create]
  foreach flop [dict get $domains $source] {
    dict set members $flop 1
  }
  foreach flop [dict get $domains $source] {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $members $next]
        || [dict exists $followed $next]} {
      continue
    }

    # A ring of such flops stays open at one place, or it would form no unit
    set step $next
    while {[dict exists $follower $step] && $step ne $flop} {
      set step [dict get $follower $step]
    }
    if {$step ne $flop} {
      dict set follower $flop $next
      dict set followed $next 1
    }
  }
}

# Chains per clock domain, in proportion to its flops and at least one each,
# so that no chain changes clock and no lockup latch is needed
set flop_count 0
foreach source [dict keys $domains] {
  incr flop_count [llength [dict get $domains $source]]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 934 "[dict size $domains] clock domains for $chain_count chains."
}
set sizes [lsort -integer -decreasing -index 1 \
  [lmap source [dict keys $domains] {list $source [llength [dict get $domains $source]]}]]
set shares [dict create]
set given 0
foreach size $sizes {
  lassign $size source count
  set share [expr {max(1, int(round($chain_count * $count / double($flop_count))))}]
  dict set shares $source $share
  incr given $share
}
set largest [lindex $sizes 0 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $given}]

# Units of followers within each domain, in a serpentine over 40 um bands
proc serpentine {flops band_height} {
  upvar follower follower followed followed
  set keyed {}
  foreach flop $flops {
    if {[dict exists $followed $flop]} {
      continue
    }
    set unit [list $flop]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc start_chain {chain flop} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  connect_scan_in $flop $net
}

# Drive scan_out[chain] from the last flop through a buffer, in place of the
# tie cell that held the port low
proc end_chain {chain flop} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [q_net $flop]
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}

# Reset pin driven by a reset net rather than by a tie cell. A spare
# flip-flop ends no chain, since its Q goes only to the next scan input.
proc reset_driven {flop} {
  if {[spare $flop]} {
    return 0
  }
  set net [[$flop findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# A flop whose Q reaches the D pin of another flop, directly or through
# buffers and inverters, ends no chain: once the repair buffers its other
# loads it can look like a synchronizer stage to the crossing checks
proc feeds_flop {flop} {
  set pending [list [[$flop findITerm Q] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
        return 1
      }
    }
  }
  return 0
}

proc chain_end {flop} {
  return [expr {[reset_driven $flop] && ![feeds_flop $flop]}]
}

# Cut each domain's serpentine into its chains between units
set chain_units {}
set chain_sources {}
foreach size $sizes {
  set source [lindex $size 0]
  set count [llength [dict get $domains $source]]
  set chains [dict get $shares $source]
  set length [expr {int(ceil($count / double($chains)))}]
  set units {}
  set filled 0
  set cut 1
  foreach unit [serpentine [dict get $domains $source] $band_height] {
    if {[llength $units] > 0 && $filled + [llength $unit] > $length && $cut < $chains} {
      lappend chain_units $units
      lappend chain_sources $source
      set units {}
      set filled 0
      incr cut
    }
    lappend units $unit
    incr filled [llength $unit]
  }
  lappend chain_units $units
  lappend chain_sources $source
}

# A chain of datapath flops alone, with no unit that ends on a reset flop,
# borrows the nearest such unit from another chain of its domain
proc has_reset_end {units} {
  foreach unit $units {
    if {[chain_end [lindex $unit end]]} {
      return 1
    }
  }
  return 0
}

for {set chain 0} {$chain < [llength $chain_units]} {incr chain} {
  set units [lindex $chain_units $chain]
  if {[has_reset_end $units]} {
    continue
  }
  lassign [[lindex $units end end] getLocation] end_x end_y
  set donor -1
  for {set other 0} {$other < [llength $chain_units]} {incr other} {
    if {$other == $chain || [lindex $chain_sources $other] ne [lindex $chain_sources $chain]} {
      continue
    }
    set other_units [lindex $chain_units $other]
    for {set index 0} {$index < [llength $other_units]} {incr index} {
      if {![chain_end [lindex $other_units $index end]]} {
        continue
      }
      lassign [[lindex $other_units $index 0] getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$donor < 0 || $distance < $nearest} {
        set donor $other
        set donor_index $index
        set nearest $distance
      }
    }
  }
  if {$donor < 0} {
    continue
  }
  set donor_units [lindex $chain_units $donor]
  lset chain_units $chain [concat $units [list [lindex $donor_units $donor_index]]]
  lset chain_units $donor [lreplace $donor_units $donor_index $donor_index]
  utl::info FLW 938 "Chain $chain takes a unit that ends on a reset flop from chain $donor."
}

# A chain must end on a flop that its domain's reset clears, or scan_out stays
# unknown after reset in functional mode. Where the serpentine ends on a flop
# without reset, the unit ending on a reset flop that lies nearest to that
# end is moved there.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach units $chain_units source $chain_sources {
  set last [expr {[llength $units] - 1}]
  set chosen -1
  if {[chain_end [lindex $units $last end]]} {
    set chosen $last
  } else {
    lassign [[lindex $units $last end] getLocation] end_x end_y
    for {set index 0} {$index < $last} {incr index} {
      if {![chain_end [lindex $units $index end]]} {
        continue
      }
      lassign [[lindex $units $index 0] getLocation] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$chosen < 0 || $distance < $nearest} {
        set chosen $index
        set nearest $distance
      }
    }
  }
  if {$chosen < 0} {
    utl::error FLW 935 "Chain $chain has no flop with a reset to end on."
  }
  set moved [expr {$last - $chosen}]
  set units [concat [lreplace $units $chosen $chosen] [list [lindex $units $chosen]]]

  set previous NULL
  foreach unit $units {
    foreach flop $unit {
      if {$previous eq "NULL"} {
        start_chain $chain $flop
      } else {
        connect_scan_in $flop [q_net $previous]
      }
      puts $report "chain $chain [$flop getName] $source"
      set previous $flop
    }
  }
  end_chain $chain $previous
  utl::info FLW 936 "Chain $chain ends on [$previous getName], taken from $moved units before the end."
  incr chain
}
close $report
global_connect

# The net from a spare flip-flop's Q to the next scan input gets no buffer
set spare_flops 0
foreach units $chain_units {
  foreach unit $units {
    foreach flop $unit {
      if {[spare $flop]} {
        [[$flop findITerm Q] getNet] setDoNotTouch 1
        incr spare_flops
      }
    }
  }
}
utl::info FLW 937 "Stitched $spare_flops spare flip-flops, each Q net held with dont_touch."

if {$chain != $chain_count} {
  utl::error FLW 932 "Stitched $chain chains, not $chain_count."
}
utl::info FLW 933 "Stitched $flop_count flops into $chain_count chains: [join [lmap size $sizes {list [lindex $size 0] [lindex $size 1] flops [dict get $shares [lindex $size 0]] chains}] {, }]."
