// ---------------------------------------------------------------------------
// thp_rev_ties.sv    Revision field of the ID register from kit tie cells
// ---------------------------------------------------------------------------
//
// ID[7:0] is the revision (Interface Specification, register map), 0x03:
// the register map of revision 0x03, with the memory test registers. Each
// bit has a tie-high and a tie-low cell, placed side by side by the floorplan (flow/spare_places.csv) and kept unchanged by every
// later stage; the bit's net is wired to the cell of the base's level, and the
// other cell's output stays open. A new revision moves a bit's wire to the
// other cell of its pair: a change of metal and via layers only.

module thp_rev_ties (
  output logic [7:0] revision
);

  logic [7:0] rev_hi;
  logic [7:0] rev_lo;

  (* keep *) sg13g2_tiehi rev_hi_0 (.L_HI(rev_hi[0]));
  (* keep *) sg13g2_tielo rev_lo_0 (.L_LO(rev_lo[0]));
  (* keep *) sg13g2_tiehi rev_hi_1 (.L_HI(rev_hi[1]));
  (* keep *) sg13g2_tielo rev_lo_1 (.L_LO(rev_lo[1]));
  (* keep *) sg13g2_tiehi rev_hi_2 (.L_HI(rev_hi[2]));
  (* keep *) sg13g2_tielo rev_lo_2 (.L_LO(rev_lo[2]));
  (* keep *) sg13g2_tiehi rev_hi_3 (.L_HI(rev_hi[3]));
  (* keep *) sg13g2_tielo rev_lo_3 (.L_LO(rev_lo[3]));
  (* keep *) sg13g2_tiehi rev_hi_4 (.L_HI(rev_hi[4]));
  (* keep *) sg13g2_tielo rev_lo_4 (.L_LO(rev_lo[4]));
  (* keep *) sg13g2_tiehi rev_hi_5 (.L_HI(rev_hi[5]));
  (* keep *) sg13g2_tielo rev_lo_5 (.L_LO(rev_lo[5]));
  (* keep *) sg13g2_tiehi rev_hi_6 (.L_HI(rev_hi[6]));
  (* keep *) sg13g2_tielo rev_lo_6 (.L_LO(rev_lo[6]));
  (* keep *) sg13g2_tiehi rev_hi_7 (.L_HI(rev_hi[7]));
  (* keep *) sg13g2_tielo rev_lo_7 (.L_LO(rev_lo[7]));

  // Revision 0x03
  assign revision = {rev_lo[7:2], rev_hi[1], rev_hi[0]};

endmodule
