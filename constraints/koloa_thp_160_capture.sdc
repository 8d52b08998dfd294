# -----------------------------------------------------------------------------
# koloa_thp_160_capture.sdc    Capture mode constraints of the 160 MHz grade
# -----------------------------------------------------------------------------

# The 160 MHz grade (Koloa-THP Specification, section 7.4, Speed grades): a
# core period of 6.25 ns and the AXI clock at twice it; every other number
# of koloa_thp_capture.sdc, the port budgets among them, is the same.
set ::koloa_core_period 6.25

source [file join [file dirname [info script]] koloa_thp_capture.sdc]
