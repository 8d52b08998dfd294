# -----------------------------------------------------------------------------
# synth.tcl    Synthesis of koloa_thp on the approved cell list
# -----------------------------------------------------------------------------

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEFS)
read_liberty $::env(SYNTH_LIBS)
set dont_use [split [string trim [read [open $::env(SYNTH_DONT_USE)]]]]
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Design
read_rtl -top $top -parameter ROT_MACS=$::env(ROT_MACS) $::env(SYNTH_SOURCES)

# Registers keep their source names so that sign-off can pair them with the
# RTL, and none is joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Spare cells and revision ties: the cells stay by their keep attribute; the
# tie nets are named here, so that they keep their driver and are not folded
# as constants into the logic that reads them.
set_dont_touch [get_nets -quiet {u_regs.revision* spare_set.spare_c*.spare_lo}]
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out_dir/stages

# Reports
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 1

write_netlist $out_dir/netlist.v
