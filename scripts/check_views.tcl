# -----------------------------------------------------------------------------
# check_views.tcl    Port slack from the hand-off views
# -----------------------------------------------------------------------------

# A flat session reads the final netlist and its corner parasitics, a model
# session the corner's Liberty model inside a wrapper. Neither reads the
# layout or the sign-off command's procedures, so the hand-off views and the kit's
# libraries must serve alone. A router session is a flat session run in the
# layout tool, whose timer wrote the models. At the table points the mode's
# constraints see an ideal edge at every input and no load outside the
# outputs, as the models' own tables do.
foreach name {VIEW_KIND VIEW_MODE VIEW_POINTS VIEW_CORNER VIEW_DIR VIEW_WORK VIEW_LEFS VIEW_NAME VIEW_CELL} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set kind   $::env(VIEW_KIND)
set mode   $::env(VIEW_MODE)
set points $::env(VIEW_POINTS)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set work   $::env(VIEW_WORK)
set libs   $::env(VIEW_LIBS_$corner)
set lefs   $::env(VIEW_LEFS)
set name   $::env(VIEW_NAME)
set cell   $::env(VIEW_CELL)
set table  [expr {$points eq "table" ? "_table" : ""}]

# The func models keep the names they had before the test modes had models
set model  [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]

# The kit's technology and cell LEFs first, then the SRAM's or, around the
# model, the block's abstract
read_lef [lindex $lefs 0]
read_lef [lindex $lefs 1]
if {$kind in {flat router}} {
  foreach lef [lrange $lefs 2 end] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $views/$cell.v
  link_design $cell

  # Parasitics before the constraints, as in sign-off, and again after them,
  # because the reduced net models kept from the first read do not see a
  # later set_load.
  read_spef $views/${cell}_$corner.spef
  if {$points eq "table"} {
    read_sdc $work/table_${mode}_$corner.sdc
  } else {
    read_sdc $views/${name}_${mode}_$corner.sdc
  }
  read_spef $views/${cell}_$corner.spef
} else {
  read_lef $views/$cell.lef
  read_liberty [lindex $libs 0]
  read_liberty $views/$model.lib
  read_verilog $work/wrapper.v
  link_design ${cell}_wrapper
  read_sdc $work/wrapper${table}_${mode}_$corner.sdc
}

# Port slack, none for a clock port or a port that reaches no register. The
# timer still gives an unread input the negative of its arrival.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}

proc port_slack {port side} {
  if {[get_full_name $port] in $::clock_ports} {
    return none
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side]
  }
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.4f [get_property $port slack_$side]]
}

set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend rows "[get_full_name $port] [port_slack $port max] [port_slack $port min]"
}
set slack [open $work/${kind}_${mode}${table}_$corner.txt w]
puts $slack "# port  setup_slack  hold_slack  ($kind, $mode$table, $corner)"
puts $slack [join [lsort $rows] "\n"]
close $slack

report_worst_slack -max
report_worst_slack -min
