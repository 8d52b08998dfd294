# -----------------------------------------------------------------------------
# extract.tcl    Corner parasitics of a routed layout
# -----------------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The rules hold one nominal model. The slow corner takes 1.12 times its
# capacitance and the fast corner 0.88 times, as sign-off extracts them.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_OUT)_$corner.spef
}
