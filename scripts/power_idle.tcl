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

puts "power_idle: done"
