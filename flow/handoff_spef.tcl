# -----------------------------------------------------------------------------
# handoff_spef.tcl    Corner parasitics of the hand-off layout
# -----------------------------------------------------------------------------

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The rules hold one nominal model. Sign-off times the slow corner on 1.12
# times its capacitance and the fast corner on 0.88 times, so each corner's
# view gets the same.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 typ 1.00 fast 0.88} {
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  if {$factor != 1.0} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
  }
  write_spef $::env(HANDOFF_OUT)/koloa_thp_$corner.spef
}
