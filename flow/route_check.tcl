# -----------------------------------------------------------------------------
# route_check.tcl    Global route of the placed design for congestion
# -----------------------------------------------------------------------------

foreach lib $::env(ROUTE_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTE_DB)
read_sdc $::env(ROUTE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Signals on Metal2 to Metal5, with the adjustments that kept Metal2 clear
# on this kit
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $::env(ROUTE_OUT)/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
