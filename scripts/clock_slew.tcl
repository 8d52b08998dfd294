# -----------------------------------------------------------------------------
# clock_slew.tcl    Slew on the clock tree against the clock-path limit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set report [open $::env(CHECK_REPORT) w]

puts $report "corner      $corner"
puts $report "mode        $mode"
puts $report "layout      $::env(CHECK_DEF)"
puts $report "parasitics  $::parasitics"
puts $report "constraints $::env(CHECK_SDC)"
puts $report ""

# -----------------------------------------------------------------------------
# Limits set by the constraints
# -----------------------------------------------------------------------------

# set_max_transition VALUE -clock_path [-rise|-fall] CLOCKS
set limits [dict create]
foreach call $::clock_path_slew_limits {
  set value ""
  set clocks {}
  foreach word $call {
    if {[string match -* $word]} {
      continue
    } elseif {$value eq "" && [string is double -strict $word]} {
      set value $word
    } else {
      foreach clock [get_clocks $word] {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {$value eq "" || [llength $clocks] == 0} {
    puts $report "FAIL: unparsed limit: set_max_transition $call"
    close $report
    exit 2
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}

if {[dict size $limits] == 0} {
  puts $report "FAIL: the constraints set no clock-path slew limit (set_max_transition -clock_path)"
  close $report
  exit 2
}

set unlimited {}
foreach clock [all_clocks] {
  if {![dict exists $limits [get_name $clock]]} {
    lappend unlimited [get_name $clock]
  }
}
if {[llength $unlimited]} {
  puts $report "FAIL: no clock-path slew limit on [join $unlimited {, }]"
  close $report
  exit 2
}

puts $report "Clock-path slew limits"
dict for {clock value} $limits {
  puts $report [format "  %-10s %.3f ns" $clock $value]
}
puts $report ""

# -----------------------------------------------------------------------------
# Every pin of the clock tree
# -----------------------------------------------------------------------------

# Each pin on a clock net, drivers and loads alike: ports, buffers, clock
# gates, muxes and the clock pins of registers and macros. A pin reached by
# several clocks takes the tightest of their limits.
set port_clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend port_clocks [get_full_name $source] $clock
  }
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name   [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $name]} {
    return register
  } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
    return gate
  } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
    return buffer
  } elseif {[regexp {^sg13g2_mux} $name]} {
    return mux
  }
  return other
}

set checked 0
set over {}
set unjudged {}
set worst_margin ""
set kinds [dict create]
foreach net [sta::find_all_clk_nets] {
  set objects {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    lappend objects [list $pin [get_property $pin clocks] [pin_kind $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports [$bterm getName]]
    set clocks {}
    if {[dict exists $port_clocks [$bterm getName]]} {
      set clocks [dict get $port_clocks [$bterm getName]]
    }
    lappend objects [list $port $clocks port]
  }
  foreach object $objects {
    lassign $object pin clocks kind
    set limit ""
    foreach clock $clocks {
      set name [get_name $clock]
      if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
        set limit [dict get $limits $name]
      }
    }
    if {$limit eq ""} {
      lappend unjudged [get_full_name $pin]
      continue
    }
    set slew [get_property $pin slew_max]
    incr checked
    dict incr kinds $kind
    if {![dict exists $kinds $kind,worst] || $slew > [dict get $kinds $kind,worst]} {
      dict set kinds $kind,worst $slew
    }
    set margin [expr {$limit - $slew}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_pin [get_full_name $pin]
      set worst_slew $slew
      set worst_limit $limit
    }
    if {$margin < 0.0} {
      lappend over [list $slew $limit [get_full_name $pin]]
    }
  }
}

if {$checked == 0} {
  puts $report "FAIL: no clock pin found under a limit"
  close $report
  exit 2
}

puts $report [format "%d clock pins measured" $checked]
puts $report [format "%-10s %6s %9s" kind pins "worst ns"]
foreach kind {port buffer gate mux register macro other} {
  if {[dict exists $kinds $kind]} {
    puts $report [format "%-10s %6d %9.3f" $kind [dict get $kinds $kind] [dict get $kinds $kind,worst]]
  }
}
puts $report ""
puts $report [format "worst       %.3f ns against %.3f ns at %s" $worst_slew $worst_limit $worst_pin]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts $report [format "  over      %.3f ns against %.3f ns at %s" {*}$entry]
}
foreach name [lrange $unjudged 0 19] {
  puts $report "  no clock  $name"
}
puts $report ""

# A pin on a clock net that no clock reaches has no limit, so it is not
# passed unseen
if {[llength $unjudged]} {
  puts $report "FAIL: [llength $unjudged] clock net pins reached by no clock"
  close $report
  exit 1
}
if {[llength $over] == 0} {
  puts $report "PASS"
  close $report
  exit 0
}
puts $report "FAIL: [llength $over] clock pins over the limit"
close $report
exit 1
