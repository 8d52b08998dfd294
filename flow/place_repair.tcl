# -----------------------------------------------------------------------------
# place_repair.tcl    Setup repair after placement sizing
# -----------------------------------------------------------------------------

# Setup only: hold waits for the clock tree. Long nets from the engine and the
# rotation array to the SRAM channels are buffered and their drivers sized
# here, so that the placed slack reads what the tree stage will start from.
estimate_parasitics -placement
# No margin here: with the +0.55 ns of the later stages, this repair grew the
# cell area by 18,000 um2 and the core clock tree by 157 buffers, because the
# placed estimate reads far below the routed slack
repair_timing -setup -repair_tns 100
