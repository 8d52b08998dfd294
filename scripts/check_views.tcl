# -----------------------------------------------------------------------------
# check_views.tcl    Port slack from the hand-off views
# -----------------------------------------------------------------------------

# A flat session reads the final netlist and its corner parasitics, a model
# session the corner's Liberty model inside a wrapper. Neither reads the
# layout or the sign-off command's procedures, so the hand-off views and the kit's
# libraries must serve alone. A router session is a flat session run in the
# layout tool, whose timer wrote the models. Mode table stands for the func
# constraints at the models' own table points: an ideal edge at every input
# and no load outside the outputs.
foreach name {VIEW_KIND VIEW_MODE VIEW_CORNER VIEW_DIR VIEW_WORK VIEW_LEFS VIEW_NAME VIEW_CELL VIEW_STEM} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set kind   $::env(VIEW_KIND)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set work   $::env(VIEW_WORK)
set libs   $::env(VIEW_LIBS_$corner)
set lefs   $::env(VIEW_LEFS)
set name   $::env(VIEW_NAME)
set cell   $::env(VIEW_CELL)
set stem   $::env(VIEW_STEM)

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
  read_verilog $views/$stem.v
  link_design $cell

  # Parasitics before the constraints, as in sign-off, and again after them,
  # because the reduced net models kept from the first read do not see a
  # later set_load.
  read_spef $views/${cell}_$corner.spef
  if {$mode eq "table"} {
    read_sdc $work/table_$corner.sdc
  } else {
    read_sdc $views/${name}_${mode}_$corner.sdc
  }
  read_spef $views/${cell}_$corner.spef
} else {
  read_lef $views/$cell.lef
  read_liberty [lindex $libs 0]
  read_liberty $views/${name}_$corner.lib
  read_verilog $work/wrapper.v
  link_design ${cell}_wrapper
  if {$mode eq "table"} {
    read_sdc $work/wrapper_table_$corner.sdc
  } else {
    read_sdc $work/wrapper_$corner.sdc
  }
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
set table [open $work/${kind}_${mode}_$corner.txt w]
puts $table "# port  setup_slack  hold_slack  ($kind, $mode, $corner)"
puts $table [join [lsort $rows] "\n"]
close $table

report_worst_slack -max
report_worst_slack -min
