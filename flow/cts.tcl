# -----------------------------------------------------------------------------
# cts.tcl    Clock gates placed and SRAM pins held off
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

# The tree builder cannot connect the clock pin of a dont_touch cell, so the
# spare flip-flops are free while it runs; post_cts.tcl holds them again.
# They are FIRM, so that no placement step moves them meanwhile.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_set.spare_c*.spare_dff [$inst getName]]} {
    $inst setDoNotTouch 0
    incr spare_flops
  }
}
utl::info FLW 977 "Freed $spare_flops spare flip-flops for the tree builder."

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The gate's output is weak, so the tree builder hangs one buffer on it and
# the leaves below that buffer. Each gate is moved to the middle of the
# registers it clocks, because a gate left beside its enable logic costs a
# chain of buffers out to them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr loads
    }
  }
  if {$loads > 0} {
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr gates
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 943 "Moved $gates clock gates to the middle of their registers."
