# -----------------------------------------------------------------------------
# break_place.tcl    Placed database with an illegal macro and supply
# -----------------------------------------------------------------------------

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

# One SRAM moved onto its partner and freed
set moved   [$block findInst u_rot0a.u_macro]
set partner [$block findInst u_rot0b.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$partner getLocation]

# One register cut off its ground
set flop [$block findInst {u_seq.active_bank$_DFFE_PP0P_}]
if {$flop eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set flop $inst
      break
    }
  }
}
[$flop findITerm VSS] disconnect

write_db $::env(BREAK_OUT)
