# -----------------------------------------------------------------------------
# closure_paths.tcl    Worst paths of each class in one corner and mode
# -----------------------------------------------------------------------------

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

# Layout, libraries, constraints and sign-off's parasitics
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)

# The port budgets take their reference register from the clock arrivals, so
# the parasitics are read before the constraints. They are read again after
# them, as in sign-off, because the reduced net models kept from the first
# read do not see a later set_load.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

# Path classes
set delay $::env(PATHS_DELAY)
set engine {}
set others {}
foreach register [all_registers -cells] {
  if {[string match u_factor.* [get_full_name $register]]} {
    lappend engine $register
  } else {
    lappend others $register
  }
}
set macros [get_cells -hierarchical *u_macro]

set classes [dict create \
  input_to_register    [list -from [all_inputs] -to [all_registers -data_pins]] \
  engine_registers     [list -from $engine -to $engine] \
  other_registers      [list -from $others -to [all_registers -data_pins]] \
  sram_read            [list -from $macros] \
  register_to_output   [list -to [all_outputs]] \
]
foreach {launch capture} {axi_clk core_clk core_clk axi_clk rpt_clk core_clk core_clk rpt_clk} {
  dict set classes crossing_${launch}_${capture} \
    [list -from [get_clocks $launch] -to [get_clocks $capture]]
}

# Five worst endpoints of each class
dict for {class filter} $classes {
  set file $::env(PATHS_OUT)/$class.json
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format json \
    {*}$filter > $file
  puts "closure_paths: $class written"
}
puts "closure_paths: done"
