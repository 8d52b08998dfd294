# -----------------------------------------------------------------------------
# grade_paths.tcl    Worst path of every timing endpoint in one corner and mode
# -----------------------------------------------------------------------------
#
# Writes one line per endpoint: slack, launch and capture clock, startpoint
# and endpoint. scripts/grade_paths.py sorts the endpoints into the path
# groups of the Koloa-THP Specification, section 7.4, and counts them.

foreach name {PATHS_DEF PATHS_LEFS PATHS_LIBS PATHS_SDC PATHS_SPEF PATHS_DELAY PATHS_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(PATHS_DEF) $::env(PATHS_LEFS) $::env(PATHS_LIBS) $::env(PATHS_SDC) \
                $::env(PATHS_SPEF)] {
  if {![file readable $path]} {
    puts "ERROR: $path is not readable"
    exit 2
  }
}

foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)

# Parasitics before and after the constraints, in sign-off's order
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set delay $::env(PATHS_DELAY)
set out [open $::env(PATHS_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set launch  [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch_name  [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture_name [expr {$capture eq "" ? "-" : [get_name $capture]}]
  puts $out [format "%.4f %s %s %s %s" [get_property $path slack] $launch_name $capture_name \
               [get_full_name $start] [get_full_name $end]]
  incr count
}
close $out
puts "grade_paths: $count endpoints"
puts "grade_paths: done"
