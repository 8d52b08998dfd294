# -----------------------------------------------------------------------------
# clock_skew.tcl    core_clk and axi_clk skew and slack where they meet
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

set corner     $::env(CHECK_CORNER)
set mode       $::env(CHECK_MODE)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set report     [open $::env(CHECK_REPORT) w]
set misses     0

puts $report "corner      $corner"
puts $report "mode        $mode"
puts $report "layout      $::env(CHECK_DEF)"
puts $report "parasitics  $::parasitics"
puts $report ""

# -----------------------------------------------------------------------------
# Registers of each clock
# -----------------------------------------------------------------------------

# Register instance name to its clock pin
proc clock_pins_by_register {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $pins
}

set core_registers [clock_pins_by_register core_clk]
set axi_registers  [clock_pins_by_register axi_clk]

# -----------------------------------------------------------------------------
# Launch and capture pairs between the clocks
# -----------------------------------------------------------------------------

set pairs {}
foreach q_pin [all_registers -clock [get_clocks axi_clk] -output_pins] {
  set launch [get_full_name [get_cells -of_objects $q_pin]]
  foreach inst [get_fanout -from $q_pin -endpoints_only -only_cells] {
    set capture [get_full_name $inst]
    if {[dict exists $core_registers $capture]} {
      lappend pairs [list axi_clk $launch core_clk $capture]
    }
  }
}
foreach d_pin [all_registers -clock [get_clocks axi_clk] -data_pins] {
  set capture [get_full_name [get_cells -of_objects $d_pin]]
  foreach inst [get_fanin -to $d_pin -startpoints_only -only_cells] {
    set launch [get_full_name $inst]
    if {[dict exists $core_registers $launch]} {
      lappend pairs [list core_clk $launch axi_clk $capture]
    }
  }
}
set pairs [lsort -unique $pairs]
if {[llength $pairs] == 0} {
  puts $report "FAIL: no register pair between core_clk and axi_clk found"
  close $report
  exit 2
}

# -----------------------------------------------------------------------------
# Skew
# -----------------------------------------------------------------------------

# Skew is the capture register's clock arrival less the launch register's,
# both late arrivals of this corner, so the derate scales both alike and the
# figure is the imbalance of the two trees
set skews {}
foreach pair $pairs {
  lassign $pair launch_clock launch capture_clock capture
  set launch_pin  [dict get [expr {$launch_clock eq "axi_clk" ? $axi_registers : $core_registers}] $launch]
  set capture_pin [dict get [expr {$capture_clock eq "axi_clk" ? $axi_registers : $core_registers}] $capture]
  set skew [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_max_rise]}]
  lappend skews [list $skew {*}$pair]
}

# Arrivals of the registers on either side, for comparison with the tree
# builder's own figures
puts $report "Late clock arrival of the registers where the clocks meet"
foreach {clock registers} [list core_clk $core_registers axi_clk $axi_registers] {
  set names [lsort -unique [concat \
    [lmap pair $pairs {if {[lindex $pair 0] eq $clock} {lindex $pair 1} else {continue}}] \
    [lmap pair $pairs {if {[lindex $pair 2] eq $clock} {lindex $pair 3} else {continue}}]]]
  set arrivals [lmap name $names {get_property [dict get $registers $name] arrival_max_rise}]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts $report [format "  %-8s %5d registers  mean %6.3f  min %6.3f  max %6.3f ns" $clock \
                  [llength $arrivals] [expr {$total / [llength $arrivals]}] \
                  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts $report ""

puts $report "Skew at register pairs, capture arrival less launch arrival"
foreach direction {{axi_clk core_clk} {core_clk axi_clk}} {
  set group [lmap entry $skews {
    if {[lindex $entry 1] eq [lindex $direction 0]} { set entry } else { continue }
  }]
  set group [lsort -real -index 0 $group]
  if {[llength $group] == 0} {
    puts $report [format "  %-8s to %-8s  no pair" {*}$direction]
    incr misses
    continue
  }
  puts $report [format "  %-8s to %-8s  %5d pairs  from %7.3f to %7.3f ns" {*}$direction \
                  [llength $group] [lindex $group 0 0] [lindex $group end 0]]
}
puts $report ""

set skews [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}
}}} $skews]
puts $report [format "Worst pairs against the limit of %.3f ns" $skew_limit]
foreach entry [lrange $skews 0 4] {
  lassign $entry skew launch_clock launch capture_clock capture
  puts $report [format "  %7.3f ns  %-8s %s -> %-8s %s" $skew $launch_clock $launch $capture_clock $capture]
}
set over [llength [lmap entry $skews {
  if {abs([lindex $entry 0]) > $skew_limit} { set entry } else { continue }
}]]
puts $report [format "  %d of %d pairs over the limit" $over [llength $skews]]
if {$over > 0} {
  incr misses
}
puts $report ""

# -----------------------------------------------------------------------------
# Slack between the clocks
# -----------------------------------------------------------------------------

# The constraints add the 0.20 ns port arrival limit to the uncertainty of
# these paths, so their slack shows the case of the two ports arriving apart.
# Paths from ports are left to the port budgets.
puts $report "Worst slack between the clocks"
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -from [all_registers -clock [get_clocks $from] -cells] \
                     -to [all_registers -clock [get_clocks $to] -data_pins] \
                     -path_delay $delay -group_path_count 1]
    if {[llength $path_ends] == 0} {
      puts $report [format "  %-8s to %-8s  %-5s  no path" $from $to $check]
      incr misses
      continue
    }
    set path_end [lindex $path_ends 0]
    set slack [get_property $path_end slack]
    puts $report [format "  %-8s to %-8s  %-5s  %7.3f ns  %s -> %s" $from $to $check $slack \
                    [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]]]
    if {$slack < 0.0} {
      puts $report "  MISS: negative slack"
      incr misses
    }
  }
}
puts $report ""

puts $report [expr {$misses == 0 ? "PASS" : "FAIL: $misses misses"}]
close $report
exit [expr {$misses == 0 ? 0 : 1}]
