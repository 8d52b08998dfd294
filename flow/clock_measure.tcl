# -----------------------------------------------------------------------------
# clock_measure.tcl    Clock arrivals, root delays and hold-buffer share
# -----------------------------------------------------------------------------

# Late arrivals are those of the slow corner, derates included, unless a
# corner is named.

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Late rising arrival at a pin in one corner
proc corner_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 955 "No rising arrival at [get_full_name $pin] in corner $corner."
  }
  return $late
}

proc corner_range {pins corner} {
  set arrivals [lmap pin $pins {corner_arrival $pin $corner}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Worst skew, either sign, between an AXI register and a core register that
# it meets
proc axi_pair_skew {meeting axi corner} {
  lassign [corner_range $meeting $corner] early late
  lassign [corner_range $axi $corner] axi_early axi_late
  return [list [expr {$axi_early - $late}] [expr {$axi_late - $early}]]
}

# Parasitics of each corner, written by extract.tcl as PREFIX_slow.spef and
# PREFIX_fast.spef
proc read_corner_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc range_middle {pins} {
  lassign [arrival_range $pins] low high
  return [expr {($low + $high) / 2.0}]
}

# Clock pins of the scan flip-flops of one clock
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match sg13g2_sdfrbpq_* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    }
  }
  return $pins
}

# Clock pins of the core registers that exchange data with axi_clk registers
proc core_pins_meeting_axi {} {
  set names [dict create]
  set axi_clock [get_clocks axi_clk]
  foreach inst [get_fanout -from [all_registers -clock $axi_clock -output_pins] \
                  -endpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_registers -clock $axi_clock -data_pins] \
                  -startpoints_only -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  set pins {}
  foreach pin [register_clock_pins core_clk] {
    if {[dict exists $names [get_full_name [get_property $pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Area of the hold buffers against all standard cells, fill excluded
proc hold_buffer_share {} {
  set hold_area 0.0
  set cell_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  return [list $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
}

# Loads of a clock port net other than the given instance
proc port_loads {port skip} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Puts one buffer between a clock port and the roots of its tree, at their
# middle. The tree builder may start a small tree with several roots.
proc delay_root {port skip name cell} {
  set loads [port_loads $port $skip]
  if {[llength $loads] == 0} {
    utl::error FLW 951 "Port $port drives no tree root."
  }
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  set pins {}
  foreach root $loads {
    lassign [[$root getInst] getLocation] root_x root_y
    incr x $root_x
    incr y $root_y
    lappend pins "[[$root getInst] getName]/[[$root getMTerm] getName]"
  }
  set count [llength $loads]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
    -location [list [expr {$x / double($count * $dbu)}] [expr {$y / double($count * $dbu)}]] \
    -buffer_name ${name}_delay -net_name ${name}_delay
}

proc report_clock_figures {} {
  set registers [register_clock_pins core_clk]
  set srams     [sram_clock_pins]
  set meeting   [core_pins_meeting_axi]
  set axi       [register_clock_pins axi_clk]
  set report    [register_clock_pins rpt_clk]
  foreach {label pins} [list core_clk $registers sram $srams core_meeting_axi $meeting \
                          axi_clk $axi rpt_clk $report] {
    lassign [arrival_range $pins] low high
    puts [format "clock_figure %-17s pins %5d  mean %.3f  min %.3f  max %.3f ns" \
            $label [llength $pins] [mean_arrival $pins] $low $high]
  }
  puts [format "clock_figure sram_lead         %.3f ns" \
          [expr {[mean_arrival $registers] - [mean_arrival $srams]}]]
  puts [format "clock_figure core_minus_axi    %.3f ns" \
          [expr {[mean_arrival $meeting] - [mean_arrival $axi]}]]
  foreach corner {slow fast} {
    lassign [axi_pair_skew $meeting $axi $corner] low high
    puts [format "clock_figure axi_pair_skew     %-4s %.3f to %.3f ns" $corner $low $high]
  }
  lassign [hold_buffer_share] count area share
  puts [format "clock_figure hold_buffers      %d cells  %.0f um2  %.2f %% of cell area" \
          $count $area $share]
}
