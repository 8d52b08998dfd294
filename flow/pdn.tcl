# -----------------------------------------------------------------------------
# pdn.tcl    Power grid of koloa_thp and its SRAM straps
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 and TopMetal2 straps and ring, with the
# block's supply pins on TopMetal2. TopMetal1 runs at half the platform's
# pitch, because the Metal1 rails between straps set most of the drop.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2

add_pdn_ring   -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
               -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2  -pitch 37.8 -offset 13.6 \
               -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 \
               -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: the supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4,
# so Metal5 straps cross them and are joined to the TopMetal1 straps above.
# A pitch of 20 um puts at least one VDD strap over both the periphery pins
# and the array pins in either orientation.
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
                -voltage_domains CORE -halo 4.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
