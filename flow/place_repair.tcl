# -----------------------------------------------------------------------------
# place_repair.tcl    Setup repair after placement sizing
# -----------------------------------------------------------------------------

# Setup only: hold waits for the clock tree. Long nets from the engine and the
# rotation array to the SRAM channels are buffered and their drivers sized
# here, so that the placed slack reads what the tree stage will start from.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
