# -----------------------------------------------------------------------------
# place_repair.tcl    Setup repair after placement sizing
# -----------------------------------------------------------------------------

# Setup only: hold waits for the clock tree. Long nets from the engine and the
# rotation array to the SRAM channels are buffered and their drivers sized
# here, so that the placed slack reads what the tree stage will start from.
estimate_parasitics -placement
# The placement stage does not see SETUP_SLACK_MARGIN, so its value is
# repeated here
repair_timing -setup -setup_margin 0.55 -repair_tns 100
