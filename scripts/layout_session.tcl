# -----------------------------------------------------------------------------
# layout_session.tcl    Layout, corner libraries and one mode's constraints
# -----------------------------------------------------------------------------

# Inputs come from the environment so that make can run one session for each
# corner and mode, as sign-off does.
foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_RC CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) \
                $::env(CHECK_SDC) $::env(CHECK_RC)] {
  if {![file readable $path]} {
    puts "ERROR: $path is not readable"
    exit 2
  }
}

# -----------------------------------------------------------------------------
# Layout and libraries
# -----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Clock-path slew limits are recorded as the constraints set them, so that a
# check can tell whether any exists and what it is
set ::clock_path_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_path_slew_limits $args
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
source $::env(CHECK_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed layout is extracted with the kit flow's rules, its capacitance
# scaled for the corner as sign-off extracts it. The timer sees extracted
# values only through a SPEF read back. A placed layout is estimated from
# the flow's layer values, which are read only then, because they also set
# every via to 2 mOhm.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(CHECK_RCX_RULES)] || ![info exists ::env(CHECK_CAP_SCALE)]} {
    puts "ERROR: routed layout without CHECK_RCX_RULES and CHECK_CAP_SCALE"
    exit 2
  }
  set scale $::env(CHECK_CAP_SCALE)
  set spef  [file rootname $::env(CHECK_REPORT)].spef
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::parasitics "extracted, capacitance x $scale"
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set ::parasitics "estimated from placement"
}
