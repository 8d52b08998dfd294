# -----------------------------------------------------------------------------
# scan_swap.tcl    Flip-flops to the sdfrbpq scan family
# -----------------------------------------------------------------------------

# Every register is replaced by the scan flop of the same drive, keeping its
# name and connections. scan_replace is not used because it crashes on this
# kit once the power grid exists. A flop that used Q_N gets an inverter.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set inverter [$db findMaster sg13g2_inv_2]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_([12])$} $master -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
  foreach pin {D CLK RESET_B Q} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SCE] connect $scan_en
  if {[dict exists $nets Q_N]} {
    if {![dict exists $nets Q]} {
      set q_net [odb::dbNet_create $block ${name}_q]
      [$scan findITerm Q] connect $q_net
      dict set nets Q $q_net
    }
    set invert [odb::dbInst_create $block $inverter ${name}_qn]
    [$invert findITerm A] connect [dict get $nets Q]
    [$invert findITerm Y] connect [dict get $nets Q_N]
  }
  $scan setDoNotTouch $dont_touch
  incr swapped
}
utl::info FLW 921 "Replaced $swapped flip-flops by scan flip-flops."

# Exceptions on the pins of replaced flops were dropped with them, so the
# constraints are read again onto the new cells.
read_sdc $::env(LAYOUT_SDC)
