// ---------------------------------------------------------------------------
// thp_spare_cluster.sv    One cluster of spare cells for metal-only changes
// ---------------------------------------------------------------------------
//
// Kit cells at the drives that the approved cell list keeps, placed as one
// row by the floorplan (flow/spare_places.csv) and kept unchanged by every
// later stage. Every logic input is tied low through the cluster's own tie
// cell, and every logic output is open. The scan flip-flop is clocked by the
// core clock and cleared by the core reset like the registers around it; its
// D input is tied low, and scan stitching puts it into a chain (its SCD from
// the flip-flop before it, its Q only to the next scan input), so that a
// register that a metal change adds is already clocked, reset and scanned.
// The instance names begin with spare_ (Integration Notes, spare cells).

module thp_spare_cluster (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  logic spare_lo;

  (* keep *) sg13g2_tielo     spare_tielo   (.L_LO(spare_lo));

  (* keep *) sg13g2_nand2_1   spare_nand2_0 (.A(spare_lo), .B(spare_lo), .Y());
  (* keep *) sg13g2_nand2_1   spare_nand2_1 (.A(spare_lo), .B(spare_lo), .Y());
  (* keep *) sg13g2_nor2_1    spare_nor2_0  (.A(spare_lo), .B(spare_lo), .Y());
  (* keep *) sg13g2_nor2_1    spare_nor2_1  (.A(spare_lo), .B(spare_lo), .Y());
  (* keep *) sg13g2_inv_2     spare_inv_0   (.A(spare_lo), .Y());
  (* keep *) sg13g2_inv_2     spare_inv_1   (.A(spare_lo), .Y());
  (* keep *) sg13g2_and2_1    spare_and2    (.A(spare_lo), .B(spare_lo), .X());
  (* keep *) sg13g2_or2_1     spare_or2     (.A(spare_lo), .B(spare_lo), .X());
  (* keep *) sg13g2_xor2_1    spare_xor2    (.A(spare_lo), .B(spare_lo), .X());
  (* keep *) sg13g2_mux2_1    spare_mux2    (.A0(spare_lo), .A1(spare_lo), .S(spare_lo), .X());
  (* keep *) sg13g2_a21oi_1   spare_a21oi   (.A1(spare_lo), .A2(spare_lo), .B1(spare_lo), .Y());
  (* keep *) sg13g2_o21ai_1   spare_o21ai   (.A1(spare_lo), .A2(spare_lo), .B1(spare_lo), .Y());
  (* keep *) sg13g2_buf_2     spare_buf     (.A(spare_lo), .X());

  (* keep *) sg13g2_sdfrbpq_1 spare_dff     (.CLK(clk), .D(spare_lo), .RESET_B(rst_n),
                                  .SCD(spare_lo), .SCE(scan_en), .Q());

endmodule
