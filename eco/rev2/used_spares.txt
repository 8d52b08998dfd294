# -----------------------------------------------------------------------------
# used_spares.txt    Spare cells that rev2 uses
# -----------------------------------------------------------------------------

# instance                               reason

# SAT_FLAGS[4] SYM_DROP
spare_set.spare_c47.spare_and2           clear term, SAT_FLAGS write and data bit 4
spare_set.spare_c47.spare_inv_0          flag inverted
spare_set.spare_c47.spare_o21ai          next state, drop or flag held
spare_set.spare_c47.spare_dff            flag register
spare_set.spare_c47.spare_a21oi          read value of bit 4 with the flag, inverted
spare_set.spare_c47.spare_inv_1          read value of bit 4

# SAT_FLAGS[5] SET_DROP
spare_set.spare_c23.spare_and2           clear term, SAT_FLAGS write and data bit 5
spare_set.spare_c23.spare_inv_0          flag inverted
spare_set.spare_c23.spare_o21ai          next state, drop or flag held
spare_set.spare_c23.spare_dff            flag register
spare_set.spare_c23.spare_a21oi          read value of bit 5 with the flag, inverted
spare_set.spare_c23.spare_inv_1          read value of bit 5
