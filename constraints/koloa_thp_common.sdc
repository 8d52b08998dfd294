# -----------------------------------------------------------------------------
# koloa_thp_common.sdc    Constraints common to every mode
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock propagation
# -----------------------------------------------------------------------------

# Clocks made again after the tree is built start out ideal
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Block boundary
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Report clock crossing
# -----------------------------------------------------------------------------

# rpt_clk has no fixed phase to core_clk. Nothing but the report FIFO crosses
# between them, and its paths are bounded here rather than cut by clock
# groups, so that any other crossing shows up as a timing failure.

# Gray pointers, clear requests, acknowledges and the quiesce and idle levels
# enter the other domain only at the first stage of a two-flop synchronizer.
set report_sync_stages [get_pins {u_rpt_fifo.u_*_sync.stage1_q*/D}]

# One core period, the shorter of the two, keeps the bits of a Gray step
# within one period of either clock, so a sample never mixes two steps
set_max_delay $::koloa_core_period -ignore_clock_latency -to $report_sync_stages

# Hold means nothing between clocks of arbitrary phase. In scan capture the
# clocks are in step, but rpt_clk is pulsed alone and clk with s_axi_aclk in
# another procedure (Koloa-THP Integration Notes, section 9.1), so no crossing
# launches and captures on one pulse.
set_false_path -hold -to $report_sync_stages

# A FIFO slot is read into the output register no earlier than three core
# cycles after its write pointer moves, through the synchronizer and the
# pointer register.
set report_slots [get_cells {u_rpt_fifo.slot_q*}]
set report_reads [get_pins {u_rpt_fifo.out_data_q*/D}]

# One core period leaves two core cycles between the slot settling and the
# earliest read that its pointer allows
set_max_delay $::koloa_core_period -ignore_clock_latency -from $report_slots -to $report_reads

# Hold means nothing between clocks of arbitrary phase, and in scan capture
# the slots and the read register never capture on one pulse
set_false_path -hold -from $report_slots -to $report_reads
