# -----------------------------------------------------------------------------
# handoff.tcl    Abstract and timing view of one corner and mode
# -----------------------------------------------------------------------------

# One corner is loaded a session. With several corners loaded, a view takes
# the slow corner's clock-to-output at the fast one and hides hold misses at
# the level above.
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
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

# Constraints on this corner's parasitics, as sign-off reads them. The SPEF
# is read again after the SDC, because a load set after it is not timed.
set spef $out/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef

# Abstract and netlist, shared by every grade and mode and written once
# The netlist keeps the antenna diodes, whose pins the parasitics name, and
# leaves out the cells that have no signal pin.
if {$corner eq "slow" && $::env(HANDOFF_SHARED)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      set type [$master getType]
      if {$signals == 0 || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/6_final.v
}

# Timing view
# Both grades model the one cell koloa_thp, so only the file name tells the
# grade. The library name carries the mode, so that a model read under
# another mode's file name is found out.
write_timing_model -library_name ${design}_${mode}_$corner $::env(HANDOFF_LIB)
report_worst_slack -max
report_worst_slack -min
