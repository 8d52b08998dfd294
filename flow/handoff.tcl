# -----------------------------------------------------------------------------
# handoff.tcl    Abstract, parasitics and timing view of one corner
# -----------------------------------------------------------------------------

# One corner is loaded a session. With several corners loaded, a view takes
# the slow corner's clock-to-output at the fast one and hides hold misses at
# the level above.
set corner   $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set cells    $::env(CELLLIST_DIR)
set out      $::env(HANDOFF_OUT)
set design   koloa_thp

set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
set sram_lib [dict get {
  slow RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
  typ  RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  fast RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
} $corner]

read_liberty $cells/$cell_lib
read_liberty $::env(SRAM_DIR)/lib/$sram_lib
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Parasitics and abstract
# The rules hold one RC model, so the same parasitics serve every corner.
if {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$design.spef
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
read_spef $out/$design.spef

# Timing view
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min
