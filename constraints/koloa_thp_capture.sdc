# -----------------------------------------------------------------------------
# koloa_thp_capture.sdc    Scan capture mode constraints of koloa_thp
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# The capture clocks are the same in both grades; the grade's core period
# (koloa_thp_func.sdc) bounds the report crossings of the common constraints.
if {![info exists ::koloa_core_period]} {
    set ::koloa_core_period 7.142
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives every clock port at 25 MHz, as in shift. A pattern
# applies one of two capture procedures: core capture pulses clk and
# s_axi_aclk once, together, and report capture pulses rpt_clk once, alone.
# The clocks are timed in step, so the core and AXI crossings are timed as in
# func. rpt_clk never captures on the pulse that launches into it, so the
# report crossings keep their bound and false hold of the common constraints.
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name axi_clk  -period 40.0 [get_ports s_axi_aclk]
create_clock -name rpt_clk  -period 40.0 [get_ports rpt_clk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.42 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.05 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rpt_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rpt_clk]

# The 0.20 ns limit between the arrivals of clk and s_axi_aclk holds in test
# as well
set_clock_uncertainty -setup 0.62 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.41 -from [get_clocks axi_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks axi_clk]  -to [get_clocks core_clk]

# The tree is the one of functional mode, held to the same limit
set_max_transition 0.15 -clock_path [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is low for the capture pulse, so every flop takes its
# functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Test mode is high, so each reset port drives its domain directly and the
# tester controls the resets
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] koloa_thp_common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Core clock ports. Scan chains 0 to 5 hold core_clk flops, chain 6 the
# report flops and chain 7 the AXI flops.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {
    rst_n sym_data[*] sym_last sym_valid ifft_ready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
}]
set core_outputs [get_ports {
    sym_ready ifft_data[*] ifft_last ifft_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
}]
set_input_delay  {*}$core_outside -max 12.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 12.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

# Report clock ports
set rpt_outside [at_mean_arrival rpt_clk]
set report_inputs [get_ports {rpt_rst_n rpt_data[*] rpt_last rpt_valid scan_in[6]}]
set_input_delay  {*}$rpt_outside -max 12.0 $report_inputs
set_input_delay  {*}$rpt_outside -min  0.0 $report_inputs
set_output_delay {*}$rpt_outside -max 12.0 [get_ports {rpt_ready scan_out[6]}]
set_output_delay {*}$rpt_outside -min  0.0 [get_ports {rpt_ready scan_out[6]}]

# AXI clock ports
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {
    s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[7]
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]
}]
set_input_delay  {*}$axi_outside -max 12.0 $axi_inputs
set_input_delay  {*}$axi_outside -min  0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 12.0 $axi_outputs
set_output_delay {*}$axi_outside -min  0.0 $axi_outputs

# The grade is read once: the next constraints read start from the default
unset ::koloa_core_period
