# -----------------------------------------------------------------------------
# rev2_write.tcl    Database of the rev2 layout for the report step
# -----------------------------------------------------------------------------

foreach lef $::env(REV2_LEFS) {
  read_lef $lef
}
read_def $::env(REV2_DEF)

write_db $::env(REV2_OUT)/6_1_fill.odb
file copy -force $::env(REV2_SDC) $::env(REV2_OUT)/6_1_fill.sdc
puts "rev2_write: done"
