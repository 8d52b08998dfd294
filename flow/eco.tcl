# -----------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# -----------------------------------------------------------------------------

# The ECO runs in two passes, each on the parasitics extracted from the
# database that it reads (ECO_PASS). The first balances the AXI clock,
# mends the clock-path slew and repairs timing. Its repeaters and resized
# tree buffers move clock arrivals by more than its own timing sees, since
# their new and rerouted nets have no extracted parasitics yet: the
# repeaters ahead of the SRAMs took up to 0.048 ns of their hold. The second
# pass repairs timing again on the extraction of the first pass's routed
# result, and leaves the clock tree as it is.
set eco_pass $::env(ECO_PASS)
if {$eco_pass ni {first second}} {
  utl::error FLW 971 "ECO_PASS is $eco_pass, not first or second."
}

set platform $::env(PLATFORM_DIR)
set cells    $::env(CELLLIST_DIR)
set sram     RM_IHPSG13_1P_256x48_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_DB)

source $platform/setRC.tcl
source [file join [file dirname [info script]] clock_measure.tcl]
source [file join [file dirname [info script]] spare_access.tcl]

# Parasitics before the constraints and again after them, in sign-off's
# order: the port budgets take their reference register from the clock
# arrivals, and the reduced net models of the first read do not see a later
# set_load. Parasitics come from the open extractor, which sign-off also
# uses: the router's own extraction reads the long core tree about 0.06 ns
# earlier, which is enough to unbalance the AXI registers against the core.
read_corner_spefs $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_corner_spefs $::env(ECO_SPEF)

set handle [open $cells/dont_use.txt]
set_dont_use [concat [read $handle] sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]
close $handle

# The setup margin is the flow's (SETUP_SLACK_MARGIN, flow/config.mk), which
# the grade's bar sets
set eco_margin_hold  0.0
set eco_margin_setup $::env(SETUP_SLACK_MARGIN)
set port_buffer_cell sg13g2_buf_2
set delay_cell       sg13g2_buf_4
set delay_sizes      {2 4 8 16}
set fill_cells       {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set block            [ord::get_db_block]

# Pins of every signal net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Timing of the routed database
# -----------------------------------------------------------------------------

puts [format "eco_figure routed setup %.3f hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_OUT)/eco_before_electrical.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# The first pass takes off the Metal2 obstructions over the open spare
# outputs once it is routed, so the second lays them again
if {$eco_pass eq "second"} {
  spare_access_reserve
}
global_route -start_incremental

if {$eco_pass eq "first"} {

# AXI clock balance
# The tree stage balances axi_clk against core_clk on estimated wires, which
# make the long core tree later than it routes. With extracted wires the AXI
# root delay is lengthened or shortened by whole buffers for the least skew
# between any AXI register and a core register that it meets, at either
# corner.
proc balance_cost {meeting axi} {
  set worst 0.0
  foreach corner {slow fast} {
    foreach skew [axi_pair_skew $meeting $axi $corner] {
      set worst [expr {max($worst, abs($skew))}]
    }
  }
  return $worst
}

proc axi_chain_head {} {
  set head [[lindex [port_loads s_axi_aclk ""] 0] getInst]
  return [expr {[string match axi_clk_delay* [$head getName]] ? [$head getName] : ""}]
}

set meeting [core_pins_meeting_axi]
set axi     [register_clock_pins axi_clk]
set start   [balance_cost $meeting $axi]
set cost    $start
set change  0

for {set step 0} {$step < 8} {incr step} {
  delay_root s_axi_aclk "" axi_clk $delay_cell
  set longer [balance_cost $meeting $axi]
  if {$longer < $cost} {
    set cost $longer
    incr change
    continue
  }
  remove_buffers [get_cells [axi_chain_head]]
  break
}
set lengthened [expr {$change > 0}]
for {set step 0} {!$lengthened && $step < 8 && [axi_chain_head] ne ""} {incr step} {
  set head [axi_chain_head]
  remove_buffers [get_cells $head]
  set shorter [balance_cost $meeting $axi]
  if {$shorter < $cost} {
    set cost $shorter
    incr change -1
    continue
  }
  delay_root s_axi_aclk "" axi_clk $delay_cell
  break
}

# Finer steps come from sizing: each buffer of the delay chain in turn, then
# each level of the AXI tree as a whole, where the cells drive real loads.
# A size that adds a slew violation is refused, because the smaller cells can
# break the clock-path limit on the tree nets.
set slew_faults [sta::max_slew_violation_count]
set levels {}
set nets [list [[[ord::get_db_block] findBTerm s_axi_aclk] getNet]]
while {[llength $nets]} {
  set level {}
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      lappend level [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next_nets [$output getNet]
        }
      }
    }
  }
  if {[llength $level]} {
    if {[string match axi_clk_delay* [lindex $level 0]]} {
      lappend levels {*}[lmap name $level {list $name}]
    } else {
      lappend levels $level
    }
  }
  set nets $next_nets
}
foreach level [concat $levels $levels] {
  regexp {^(sg13g2_(buf|inv)_)} [get_property [get_cells [lindex $level 0]] ref_name] -> family
  set best_cells [lmap name $level {get_property [get_cells $name] ref_name}]
  foreach size $delay_sizes {
    foreach name $level {
      replace_cell [get_cells $name] $family$size
    }
    set trial [balance_cost $meeting $axi]
    if {$trial < $cost && [sta::max_slew_violation_count] <= $slew_faults} {
      set best_cells [lrepeat [llength $level] $family$size]
      set cost       $trial
    }
  }
  foreach name $level cell $best_cells {
    replace_cell [get_cells $name] $cell
  }
}
utl::info FLW 963 [format "AXI pair skew %.3f ns, now %.3f ns, with %+d root delay buffers." \
                     $start $cost $change]
foreach corner {slow fast} {
  utl::info FLW 964 [format "AXI less core arrival at %s: %.3f to %.3f ns." $corner \
                       {*}[axi_pair_skew $meeting $axi $corner]]
}

# Clock-path slew
# The tree is built on placement parasitics. Extracted at the slow corner, a
# few tree nets end over the clock-path limit of the constraints (0.15 ns):
# long branches of gated subtrees and of the SRAM branch that cross the
# crowded channel mouths, where their wires take detours. Each tree net with
# a pin over 0.14 ns is mended at its driver. A buffer is upsized one step,
# in up to three rounds, unless that takes the slew at its own input over the
# aim: an upsized first buffer behind a clock gate, whose cell comes in one
# size, raised the gate's output over the limit. A net that upsizing cannot
# mend gets a repeater for its far loads, one for each side of the driver
# that they lie on, halfway between the driver and their middle. Parasitics
# are those of the routed database, so the repeaters are placed by these
# rules alone and judged by the check of the final layout.
set clock_slew_target 0.140
set buffer_sizes      {2 4 8 16}
set repeater_cell     sg13g2_buf_8

proc pin_slew {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set worst [expr {max($worst, [pin_slew $iterm])}]
    }
  }
  return $worst
}

proc clock_tree_drivers {target} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf_\d+|slgcp_1)$} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
    set net [$output getNet]
    if {$net eq "NULL" || ![sta::is_clock [get_pins [$inst getName]/[[$output getMTerm] getName]]]} {
      continue
    }
    set worst [net_worst_slew $net]
    if {$worst > $target} {
      lappend drivers [list [$inst getName] $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $drivers]
}

set upsized   {}
set downsized {}
set stubborn  [dict create]
for {set round 0} {$round < 3} {incr round} {
  set drivers [clock_tree_drivers $clock_slew_target]
  if {![llength $drivers]} {
    break
  }
  foreach entry $drivers {
    lassign $entry name worst
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    set net    [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
    # A clock gate comes in one size: its buffers are made smaller instead,
    # as long as their own nets stay under the aim
    if {$master eq "sg13g2_slgcp_1"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_(\d+)$} [[$load getMaster] getName] -> size]} {
          continue
        }
        set index [lsearch -exact $buffer_sizes $size]
        if {$index <= 0} {
          continue
        }
        set load_net [[$load findITerm X] getNet]
        set slew_before [net_worst_slew $load_net]
        replace_cell [get_cells [$load getName]] sg13g2_buf_[lindex $buffer_sizes [expr {$index - 1}]]
        if {[net_worst_slew $load_net] > max($clock_slew_target, $slew_before)} {
          replace_cell [get_cells [$load getName]] sg13g2_buf_$size
        } else {
          lappend downsized "[$load getName]:[lindex $buffer_sizes [expr {$index - 1}]]"
        }
      }
      if {[net_worst_slew $net] > $clock_slew_target} {
        dict set stubborn $name [net_worst_slew $net]
      }
      continue
    }
    regexp {^sg13g2_buf_(\d+)$} $master -> size
    set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}]]
    if {$next ne ""} {
      set input_net [[$inst findITerm A] getNet]
      set slew_before [net_worst_slew $input_net]
      replace_cell [get_cells $name] sg13g2_buf_$next
      if {[net_worst_slew $input_net] <= max($clock_slew_target, $slew_before)
          && [net_worst_slew $net] < $worst} {
        lappend upsized "$name:$next"
        dict unset stubborn $name
        continue
      }
      replace_cell [get_cells $name] sg13g2_buf_$size
    }
    dict set stubborn $name $worst
  }
}
utl::info FLW 965 "Upsized [llength $upsized] clock tree buffers for slew: $upsized"
utl::info FLW 969 "Downsized [llength $downsized] buffers behind clock gates for slew: $downsized"

# Repeaters for the far loads of the nets left over the aim
set repeaters {}
set dbu [$block getDbUnitsPerMicron]
dict for {name worst} $stubborn {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    utl::warn FLW 966 [format "Clock net of gate %s at %.3f ns, no smaller buffer behind it." $name $worst]
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[net_worst_slew $net] <= $clock_slew_target} {
    continue
  }
  lassign [[$inst findITerm X] getAvgXY] ok driver_x driver_y
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [pin_slew $iterm] <= $clock_slew_target} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx >= 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy >= 0 ? "north" : "south"}]
    }
    dict lappend sides $side [list $iterm $x $y]
  }
  if {![dict size $sides]} {
    utl::warn FLW 966 [format "Clock net of %s at %.3f ns at its driver, no far loads to move." $name $worst]
    continue
  }
  dict for {side loads} $sides {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load iterm x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    set place_x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
    set place_y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins $pins] -location [list $place_x $place_y] \
      -buffer_name ${name}_${side} -net_name ${name}_${side}
    lappend repeaters [format "%s:%s:%d" $name $side $count]
  }
}
utl::info FLW 970 "Repeaters for far clock loads: $repeaters"

}

# Port buffers
# Hold repair on the routed database can take the buffer off an input port
# and leave the port on a register pin, which the boundary rules forbid.
# Every signal port that switches gets a buffer of its own again.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[string match sg13g2_tie* [$master getName]]} {
      set bare 0
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    lappend port_buffers [$bterm getName]
  }
}
utl::info FLW 962 "Buffered [llength $port_buffers] ports: $port_buffers"

# Each repair runs only where the routed database misses, so that cells on
# paths that meet are left as they were routed
repair_design
if {[sta::worst_slack -max] < $eco_margin_setup} {
  repair_timing -setup -setup_margin $eco_margin_setup
}
if {[sta::worst_slack -min] < $eco_margin_hold} {
  repair_timing -hold -hold_margin $eco_margin_hold
}

# Only new and resized cells move, the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Reroute of the touched nets
# -----------------------------------------------------------------------------

# The router keeps the wires of a net whose pins did not change, so every net
# that gained, lost or moved a pin has its wires taken off first
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 961 "ECO touched $touched nets."

global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1
check_antennas

# The Metal2 sites over the open spare outputs are free from here on
spare_access_release

filler_placement $fill_cells
check_placement
global_connect

# -----------------------------------------------------------------------------
# Database of the ECO variant
# -----------------------------------------------------------------------------

write_db  $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc

# The first pass's layout, which the open extractor reads for the second
if {$eco_pass eq "first"} {
  write_def $::env(ECO_OUT)/6_1_fill.def
}
