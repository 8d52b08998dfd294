# -----------------------------------------------------------------------------
# power_idle.tcl    Power of the idle block from simulated activity
# -----------------------------------------------------------------------------

foreach name {POWER_DEF POWER_LEFS POWER_LIBS POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(POWER_DEF) $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_SDC) $::env(POWER_SPEF) \
                $::env(POWER_VCD)] {
  if {![file readable $path]} {
    puts "ERROR: $path is not readable"
    exit 2
  }
}

# Layout, typical libraries, functional constraints and parasitics
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)

# Parasitics before the constraints, as in sign-off, and again after them,
# because the reduced net models kept from the first read do not see a later
# set_load.
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
source $::env(POWER_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $::env(POWER_SPEF)

# Activity of every net from the simulation window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation -report_unannotated
report_power -digits 4

# Static drop on each supply net from the power of this window
# (POWER_IR_DIR), with every strap of the block's supply pins as a source,
# as in its integration. The voltage of the typical corner is that of the
# power figures.
if {[info exists ::env(POWER_IR_DIR)]} {
  foreach net {VDD VSS} volts {1.2 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
  }
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(POWER_IR_DIR)/$net.voltage.csv
    set worst 0.0
    set handle [open $::env(POWER_IR_DIR)/$net.voltage.csv]
    gets $handle
    set lines 0
    while {[gets $handle line] >= 0} {
      set volts [lindex [split $line ,] end]
      if {![string is double -strict $volts]} {
        puts "ERROR: unparsed line of $net.voltage.csv: $line"
        exit 2
      }
      set drop [expr {$net eq "VDD" ? 1.2 - $volts : $volts}]
      set worst [expr {max($worst, $drop)}]
      incr lines
    }
    close $handle
    if {$lines == 0} {
      puts "ERROR: $net.voltage.csv holds no node"
      exit 2
    }
    puts [format "ir_drop %s worst %.3f mV %.3f %% of 1.2 V over %d nodes" $net [expr {$worst * 1e3}] \
            [expr {$worst / 1.2 * 100.0}] $lines]
  }
}

puts "power_idle: done"
