# -----------------------------------------------------------------------------
# grt_report.tcl    Paths, guides and DEF of the global-routed design
# -----------------------------------------------------------------------------

foreach lib $::env(GRT_LIBS) {
  read_liberty $lib
}
read_db $::env(GRT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(GRT_SDC)
estimate_parasitics -global_routing

# Worst path of every endpoint, as scripts/grade_paths.tcl writes them
set out [open $::env(GRT_OUT)/func_slow_max.paths w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set launch  [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $out [format "%.4f %s %s %s %s" [get_property $path slack] \
               [expr {$launch eq "" ? "-" : [get_name $launch]}] \
               [expr {$capture eq "" ? "-" : [get_name $capture]}] \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr count
}
close $out
puts "grt_report: $count endpoints"

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_guides $::env(GRT_OUT)/route.guide
write_def $::env(GRT_OUT)/grt.def
puts "grt_report: done"
