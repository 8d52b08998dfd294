# -----------------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by placed location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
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

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    $iterm connect $net
  }
  return $net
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
    if {[[$load getMTerm] getName] eq "D" && [dict exists $members $next]
        && $next ne $flop && ![dict exists $followed $next]} {
      dict set follower $flop $next
      dict set followed $next 1
    }
  }
}

# Units of followers, ordered by a serpentine over 40 um bands within each
# domain; the core domain, the largest, comes last.
set ordered {}
set sizes [lmap source [dict keys $domains] {list $source [llength [dict get $domains $source]]}]
foreach source [lmap size [lsort -integer -index 1 $sizes] {lindex $size 0}] {
  set keyed {}
  foreach flop [dict get $domains $source] {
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
    lappend keyed [list $band $along $source $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 3]
  }
}

set flop_count 0
foreach source [dict keys $domains] {
  incr flop_count [llength [dict get $domains $source]]
}
set chain_length [expr {int(ceil($flop_count / double($chain_count)))}]

# Cells for lockup latches and chain ends
set latch_master    [$db findMaster sg13g2_dllrq_1]
set tie_master      [$db findMaster sg13g2_tiehi]
set ::buffer_master [$db findMaster sg13g2_buf_2]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
set length 0
set previous NULL
set previous_source ""
set latches 0

proc start_chain {chain flop} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  [$flop findITerm SCD] connect $net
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
  set buffer [odb::dbInst_create $block $::buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [q_net $flop]
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}

foreach entry $ordered {
  lassign $entry source unit
  if {$previous ne "NULL" && $length + [llength $unit] > $chain_length && $chain < $chain_count - 1} {
    end_chain $chain $previous
    incr chain
    set length 0
    set previous NULL
  }
  foreach flop $unit {
    if {$previous eq "NULL"} {
      start_chain $chain $flop
    } elseif {$source ne $previous_source} {
      # Lockup latch where the chain changes clock: transparent while the
      # launching clock is low, so that the capturing flop sees the old bit.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
      set high  [odb::dbNet_create $block "scan_lockup_high_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_q_$latches"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect [q_net $previous]
      [$latch findITerm Q] connect $latch_net
      [$flop findITerm SCD] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      puts $report "lockup [$latch getName] $previous_source -> $source"
      incr latches
    } else {
      [$flop findITerm SCD] connect [q_net $previous]
    }
    puts $report "chain $chain [$flop getName] $source"
    set previous $flop
    set previous_source $source
    incr length
  }
}
end_chain $chain $previous
close $report
global_connect

if {$chain != $chain_count - 1} {
  utl::error FLW 932 "Stitched [expr {$chain + 1}] chains, not $chain_count."
}
utl::info FLW 933 "Stitched $flop_count flops into $chain_count chains of up to $chain_length, with $latches lockup latches."
