# -----------------------------------------------------------------------------
# report_timing.tcl    Slow-corner setup timing of the placed design
# -----------------------------------------------------------------------------

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_OUT)

# Summary
report_worst_slack -max -digits 3                        > $out/summary.txt
report_tns -digits 3                                     >> $out/summary.txt
report_worst_slack -min -digits 3                        >> $out/summary.txt

# Worst endpoints and paths
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $out/endpoints.txt
report_checks -path_delay max -group_path_count 12 -sort_by_slack -fields {slew cap input_pins fanout} \
  -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
