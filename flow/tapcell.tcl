# -----------------------------------------------------------------------------
# tapcell.tcl    Row cutting around the SRAMs
# -----------------------------------------------------------------------------

# The kit needs no tap cells. Rows stop 5 um short of every macro, which
# matches the halo of the SRAM power grid.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

# Spare clusters and revision ties, fixed before global placement
source $::env(SPARE_PLACE_TCL)
