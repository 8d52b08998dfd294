# -----------------------------------------------------------------------------
# route_layers.tcl    Signal layers and their global-route capacity
# -----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the pin escapes of every row, and a crowded Metal2 slows
# detailed routing far more than a longer detour on the layers above, so
# its global-route capacity is cut the most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Open spare and revision-tie outputs keep a Metal2 via site free until the
# ECO is routed, so that a metal-only change can reach each of them
source [file join [file dirname [info script]] spare_access.tcl]
spare_access_reserve
