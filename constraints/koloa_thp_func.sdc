# -----------------------------------------------------------------------------
# koloa_thp_func.sdc    Functional mode constraints of koloa_thp
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# The core clock period of the speed grade (Koloa-THP Specification, section
# 7.4, Speed grades). A grade's own file (koloa_thp_160_func.sdc) sets it and
# then reads this one; read alone, this file times the 140 MHz grade. Every
# period below is derived from it, and the port budgets stay in nanoseconds.
if {![info exists ::koloa_core_period]} {
    set ::koloa_core_period 7.142
}
set core_period $::koloa_core_period
set axi_period  [expr {2.0 * $core_period}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# axi_clk is divided outside the block from the source of clk, so its edges
# fall on every other core_clk edge and paths between the two are timed as
# single-cycle paths of one core period
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk  -period $axi_period  [get_ports s_axi_aclk]
create_clock -name rpt_clk  -period  8.000 [get_ports rpt_clk]

set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.42 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.05 [get_clocks axi_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rpt_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rpt_clk]

# The chip may deliver s_axi_aclk up to 0.20 ns before or after clk, so that
# much is added to both checks between the two clocks
set_clock_uncertainty -setup 0.62 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.41 -from [get_clocks axi_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks axi_clk]  -to [get_clocks core_clk]

# The SRAM hold figures that set the early SRAM branch hold for clock slews up
# to 0.15 ns (Koloa-THP Specification, section 11.4)
set_max_transition 0.15 -clock_path [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is held low in operation, so clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low in operation, so every domain takes its reset from
# its own synchronizer
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] koloa_thp_common.sdc]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Symbol port
set core_outside [at_mean_arrival core_clk]
set symbol_inputs [get_ports {sym_data[*] sym_last sym_valid}]
set_input_delay  {*}$core_outside -max 2.9 $symbol_inputs
set_input_delay  {*}$core_outside -min 0.0 $symbol_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports sym_ready]

# IFFT port
set ifft_outputs [get_ports {ifft_data[*] ifft_last ifft_valid}]
set_input_delay  {*}$core_outside -max 3.2 [get_ports ifft_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports ifft_ready]
set_output_delay {*}$core_outside -max 3.2 $ifft_outputs
set_output_delay {*}$core_outside -min 0.0 $ifft_outputs

# Test ports, idle in operation. Chains 0 to 5 hold core_clk flops, chain 6
# the report flops and chain 7 the AXI flops, so each scan port is timed
# against the clock of the flops at its end of the chain.
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_outside -max 3.5 $test_inputs
set_input_delay  {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.5 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# Report port
set rpt_outside [at_mean_arrival rpt_clk]
set report_inputs [get_ports {rpt_data[*] rpt_last rpt_valid}]
set_input_delay  {*}$rpt_outside -max 4.0 $report_inputs
set_input_delay  {*}$rpt_outside -min 0.0 $report_inputs
set_output_delay {*}$rpt_outside -max 4.0 [get_ports rpt_ready]
set_output_delay {*}$rpt_outside -min 0.0 [get_ports rpt_ready]

# Scan chain of the report flops, idle in operation
set_input_delay  {*}$rpt_outside -max 3.5 [get_ports {scan_in[6]}]
set_input_delay  {*}$rpt_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$rpt_outside -max 3.5 [get_ports {scan_out[6]}]
set_output_delay {*}$rpt_outside -min 0.0 [get_ports {scan_out[6]}]

# AXI4-Lite port
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay  {*}$axi_outside -max 7.9 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.9 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan chain of the AXI flops, idle in operation
set_input_delay  {*}$axi_outside -max 3.5 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Reset ports
# -----------------------------------------------------------------------------

# The three resets are asynchronous at the ports and, with test mode low,
# reach nothing but the first stage of their own reset synchronizer. Their
# input delay of zero only gives the bound below a start.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$rpt_outside  0.0 [get_ports rpt_rst_n]
set_input_delay {*}$axi_outside  0.0 [get_ports s_axi_aresetn]

set reset_ports  [get_ports {rst_n rpt_rst_n s_axi_aresetn}]
set reset_stages [get_pins {
    u_core_rst_sync.stage1_q*/D u_rpt_rst_sync.stage1_q*/D u_axi_rst_sync.stage1_q*/D
}]

# One core period from the port keeps the wire to the first stage short
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_stages

# The reset has no phase to the clock, so hold is not checked
set_false_path -hold -from $reset_ports -to $reset_stages

# The grade is read once: the next constraints read start from the default
unset ::koloa_core_period
