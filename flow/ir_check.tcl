# -----------------------------------------------------------------------------
# ir_check.tcl    Static IR drop estimate of the placed design
# -----------------------------------------------------------------------------

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Vectorless: every input toggles in one cycle of five, and the clocks are
# still ideal, so the tree's own power is missing from this estimate.
set_power_activity -input -activity 0.2
report_power

set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
