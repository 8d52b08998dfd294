# -----------------------------------------------------------------------------
# clock_gates.tcl    Placement, branch and enable timing of each clock gate
# -----------------------------------------------------------------------------

foreach name {GATES_DEF GATES_LEFS GATES_LIBS GATES_SDC GATES_SPEF GATES_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(GATES_DEF) $::env(GATES_LEFS) $::env(GATES_LIBS) $::env(GATES_SDC) \
                $::env(GATES_SPEF)] {
  if {![file readable $path]} {
    puts "ERROR: $path is not readable"
    exit 2
  }
}

# Layout, slow libraries, functional constraints and sign-off's parasitics
foreach lef $::env(GATES_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
read_def $::env(GATES_DEF)

# The port budgets take their reference register from the clock arrivals, so
# the parasitics are read before the constraints. They are read again after
# them, as in sign-off, because the reduced net models kept from the first
# read do not see a later set_load.
read_spef $::env(GATES_SPEF)
set ::clock_tree_built 1
source $::env(GATES_SDC)
read_spef $::env(GATES_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers and tree buffers below a net, through buffers and inverters
proc branch {net} {
  set registers {}
  set buffers 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        lappend registers $inst
      }
    }
  }
  return [list $registers $buffers]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# One line for each gate
set handle [open $::env(GATES_OUT) w]
puts $handle [format "%-44s %9s %9s %9s %6s %9s %9s %8s %8s %8s" gate x_um y_um registers buffers \
                mean_um max_um gate_ns leaves_ns enable_ns]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set name [$inst getName]
  lassign [branch [[$inst findITerm GCLK] getNet]] registers buffers
  lassign [center $inst] gate_x gate_y
  set distances [lmap register $registers {
    lassign [center $register] x y
    expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}
  }]
  if {[llength $distances] == 0} {
    puts "ERROR: gate $name drives no register"
    exit 1
  }
  set mean_distance [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  set max_distance [tcl::mathfunc::max {*}$distances]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set leaf_total 0.0
  foreach register $registers {
    set leaf_total [expr {$leaf_total + [get_property [get_pins [$register getName]/CLK] arrival_max_rise]}]
  }
  set leaf_arrival [expr {$leaf_total / [llength $registers]}]
  set enable_slack [get_property [get_pins $name/GATE] slack_max]
  puts $handle [format "%-44s %9.1f %9.1f %9d %6d %9.1f %9.1f %8.3f %8.3f %8.3f" $name \
                  [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] [llength $registers] $buffers \
                  $mean_distance $max_distance $gate_arrival $leaf_arrival $enable_slack]
}
close $handle
puts "clock_gates: $gates gates"
report_checks -path_delay max -to [get_pins -hierarchical */GATE] -group_path_count 3 -endpoint_path_count 1
puts "clock_gates: done"
