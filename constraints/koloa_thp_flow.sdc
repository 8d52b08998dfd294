# -----------------------------------------------------------------------------
# koloa_thp_flow.sdc    Layout flow constraints with the test pins free
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] koloa_thp_func.sdc]

# Scan enable and test mode are left free in the layout flow, so that timing
# repair also sees the scan paths and fixes their hold
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
