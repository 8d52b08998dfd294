# -----------------------------------------------------------------------------
# clock_measure.tcl    Clock arrivals and hold-buffer share of the layout
# -----------------------------------------------------------------------------

# Late arrivals are those of the slow corner, derates included.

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
  lassign [hold_buffer_share] count area share
  puts [format "clock_figure hold_buffers      %d cells  %.0f um2  %.2f %% of cell area" \
          $count $area $share]
}
