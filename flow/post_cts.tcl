# -----------------------------------------------------------------------------
# post_cts.tcl    Early SRAM branch, clock balance and timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_measure.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Early SRAM branch
# -----------------------------------------------------------------------------

# The SRAMs need about 1 ns of hold on their inputs at the slow corner, and
# the tree builder would clock them with the registers. Their clock pins get
# a tree of their own, fed from the clock port ahead of the register tree.
set port_net  [[$block findBTerm clk] getNet]
set sram_net  [odb::dbNet_create $block sram_clk]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_ROOT_CELL)] \
                 sram_clk_root]
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
$sram_root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round(10.0 * $dbu)}]
$sram_root setPlacementStatus PLACED

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    [$inst findITerm A_CLK] connect $sram_net
    incr sram_count
  }
}
if {$sram_count != 10} {
  utl::error FLW 954 "Expected 10 SRAMs on the early branch, found $sram_count."
}
global_connect

# Spare flip-flops held again now that they hang on the tree, with the net
# from each one's Q to the next scan input, which no repair may buffer
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_set.spare_c*.spare_dff [$inst getName]]} {
    $inst setDoNotTouch 1
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
      $q_net setDoNotTouch 1
    }
    incr spare_flops
  }
}
utl::info FLW 978 "Held $spare_flops spare flip-flops with dont_touch after the tree."

# The SRAMs stand in mirrored pairs with their clock pins side by side, so
# each leaf of the branch drives one pair. A product may bound the length of
# the branch's nets (SRAM_BUF_DISTANCE, in um): on a long column of pairs one
# buffer otherwise drives the whole column, and its net crosses the channel
# mouths. The register tree's delay below keeps the SRAMs' lead, which a
# repeater that the ECO adds to the branch would take from their hold.
set sram_args {}
if {[info exists ::env(SRAM_BUF_DISTANCE)] && $::env(SRAM_BUF_DISTANCE) ne ""} {
  lappend sram_args -distance_between_buffers $::env(SRAM_BUF_DISTANCE)
}
clock_tree_synthesis -clk_nets sram_clk -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(SRAM_CLUSTER_DIAMETER) {*}$sram_args
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Register tree delay
# -----------------------------------------------------------------------------

# Buffers ahead of the register tree set how far the SRAM branch leads it
set registers [register_clock_pins core_clk]
set srams     [sram_clock_pins]
set target    $::env(SRAM_CLOCK_LEAD)
for {set stage 0} {$stage < 16} {incr stage} {
  set lead [expr {[mean_arrival $registers] - [mean_arrival $srams]}]
  if {$lead >= $target - 0.05} {
    break
  }
  delay_root clk sram_clk_root core_clk $::env(CLOCK_DELAY_CELL)
  estimate_parasitics -placement
}
utl::info FLW 952 [format "SRAM branch leads the registers by %.3f ns with %d delay buffers." \
                     $lead $stage]

# -----------------------------------------------------------------------------
# AXI clock balance
# -----------------------------------------------------------------------------

# The AXI tree is much shallower than the core tree. Its root is delayed
# until the AXI registers are clocked with the core registers they exchange
# data with.
set meeting [core_pins_meeting_axi]
set axi     [register_clock_pins axi_clk]
for {set stage 0} {$stage < 24} {incr stage} {
  set behind [expr {[mean_arrival $meeting] - [mean_arrival $axi]}]
  if {$behind <= 0.05} {
    break
  }
  delay_root s_axi_aclk "" axi_clk $::env(CLOCK_DELAY_CELL)
  estimate_parasitics -placement
}
utl::info FLW 953 [format "axi_clk registers within %.3f ns of core_clk with %d delay buffers." \
                     $behind $stage]

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------

# The port delays take their reference pins from the built tree
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_figures

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_figures
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
