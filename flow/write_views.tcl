# -----------------------------------------------------------------------------
# write_views.tcl    DEF and netlist of the placed design
# -----------------------------------------------------------------------------

read_db $::env(VIEW_DB)
write_def $::env(VIEW_OUT)/placed.def
write_verilog $::env(VIEW_OUT)/placed.v
