# -----------------------------------------------------------------------------
# clock_report.tcl    Clock arrivals and hold buffers of a routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_measure.tcl]

set platform $::env(PLATFORM_DIR)
set cells    $::env(CELLLIST_DIR)
set sram     RM_IHPSG13_1P_256x48_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(REPORT_DB)

# Parasitics before the constraints and again after them, in sign-off's order
read_corner_spefs $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_corner_spefs $::env(REPORT_SPEF)

report_clock_figures

# Lead of the early branch at every SRAM: the registers' mean arrival less
# the macro's clock arrival, at the slow corner
set register_mean [mean_arrival [register_clock_pins core_clk]]
foreach pin [sram_clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  puts [format "clock_figure sram_at %-22s arrival %.3f  lead %.3f ns" \
          [get_full_name $pin] $arrival [expr {$register_mean - $arrival}]]
}
