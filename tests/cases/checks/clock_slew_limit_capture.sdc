# -----------------------------------------------------------------------------
# clock_slew_limit_capture.sdc    Capture constraints with a tight clock slew limit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. constraints koloa_thp_capture.sdc]

# No clock tree of the kit's cells can meet 20 ps, so the slew check must fail
set_max_transition 0.020 -clock_path [all_clocks]
