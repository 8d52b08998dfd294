# -----------------------------------------------------------------------------
# koloa_thp_sq_flow.sdc    Derivative's layout flow constraints
# -----------------------------------------------------------------------------

# The square derivative is built against the 140 MHz grade alone
source [file join [file dirname [info script]] koloa_thp_func.sdc]

# Scan enable is left free in the layout flow, so that timing repair also
# sees the scan paths and fixes their hold. Test mode stays low.
unset_case_analysis [get_ports scan_en]

# scan_en is timed against core_clk, which has no fixed phase to rpt_clk, so
# its paths into the report domain are bounded by one rpt_clk period instead
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rpt_clk]

# Hold means nothing between clocks of arbitrary phase
set_false_path -hold -from [get_ports scan_en] -to [get_clocks rpt_clk]

# Shift mode times the reset ports as inputs of their clocks, hold included,
# so the layout also repairs hold from them into the reset synchronizers
unset_path_exceptions -hold -from [get_ports {rst_n rpt_rst_n s_axi_aresetn}] \
    -to [get_pins {u_core_rst_sync.stage1_q*/D u_rpt_rst_sync.stage1_q*/D u_axi_rst_sync.stage1_q*/D}]
