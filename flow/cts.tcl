# -----------------------------------------------------------------------------
# cts.tcl    SRAM clock pins held off the register tree
# -----------------------------------------------------------------------------

# The SRAM clock pins are taken off the core clock before the tree is built,
# so that the builder balances only the registers. post_cts.tcl hangs them
# on an early branch of their own.
set block [ord::get_db_block]
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
    incr sram_pins
  }
}
if {$sram_pins != 10} {
  utl::error FLW 941 "Expected 10 SRAM clock pins on the core clock, found $sram_pins."
}
utl::info FLW 942 "Took $sram_pins SRAM clock pins off the core clock."
