diff -ru a/rtl/koloa_thp.sv b/rtl/koloa_thp.sv
--- a/rtl/koloa_thp.sv	2026-12-24 20:47:02.533577534 +0000
+++ b/rtl/koloa_thp.sv	2026-12-24 20:48:37.234633254 +0000
@@ -186,6 +186,8 @@
   logic         est_sat;
   logic         out_sat;
   logic         q_sat;
+  logic [1:0]   drop_flags_d;
+  logic [1:0]   drop_flags_q;
 
   // Register handshake
   logic         wr_req;
@@ -437,7 +439,9 @@
     .fb_sat        (fb_sat),
     .est_sat       (est_sat),
     .out_sat       (out_sat),
-    .q_sat         (q_sat)
+    .q_sat         (q_sat),
+    .drop_flags_d  (drop_flags_d),
+    .drop_flags_q  (drop_flags_q)
   );
 
   // ---------------------------------------------------------------------------
@@ -572,7 +576,9 @@
   thp_spare_set spare_set (
     .clk     (clk),
     .rst_n   (core_rst_n),
-    .scan_en (scan_en)
+    .scan_en (scan_en),
+    .flag_d  (drop_flags_d),
+    .flag_q  (drop_flags_q)
   );
 
 endmodule
diff -ru a/rtl/thp_regs.sv b/rtl/thp_regs.sv
--- a/rtl/thp_regs.sv	2026-12-24 20:47:02.533906217 +0000
+++ b/rtl/thp_regs.sv	2026-12-24 20:47:11.382847978 +0000
@@ -33,7 +33,13 @@
   input  logic        fb_sat,
   input  logic        est_sat,
   input  logic        out_sat,
-  input  logic        q_sat
+  input  logic        q_sat,
+
+  // Drop flags of revision 0x02, held in two spare flip-flops of the spare
+  // set (Specification, metal-only change rev2): their next state out, their
+  // state back
+  output logic [1:0]  drop_flags_d,
+  input  logic [1:0]  drop_flags_q
 );
 
   // ---------------------------------------------------------------------------
@@ -191,6 +197,22 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Drop flags (revision 0x02)
+  // ---------------------------------------------------------------------------
+
+  // SAT_FLAGS[4] SYM_DROP and [5] SET_DROP are set by the drop pulses that
+  // SYMS_DROPPED and SETS_DROPPED count, whatever those counters do, and
+  // cleared by writing 1 with WSTRB[0] high. A drop in the cycle of its
+  // clearing write leaves the flag set. The flip-flops are spare cells of
+  // the spare set, cleared by the core reset.
+  logic [1:0] drop_events;
+  logic [1:0] drop_clear;
+
+  assign drop_events  = {set_dropped, sym_dropped};
+  assign drop_clear   = write_sat_flags ? wr_data[5:4] : 2'b00;
+  assign drop_flags_d = (drop_flags_q & ~drop_clear) | drop_events;
+
+  // ---------------------------------------------------------------------------
   // Read multiplexer
   // ---------------------------------------------------------------------------
 
@@ -204,7 +226,7 @@
       ADDR_SETS_DONE:    read_value = {16'd0, sets_done_q};
       ADDR_SETS_DROPPED: read_value = {16'd0, sets_dropped_q};
       ADDR_SYMS_DROPPED: read_value = {16'd0, syms_dropped_q};
-      ADDR_SAT_FLAGS:    read_value = {28'd0, sat_flags_q};
+      ADDR_SAT_FLAGS:    read_value = {26'd0, drop_flags_q, sat_flags_q};
       ADDR_VECTORS:      read_value = vectors_q;
       ADDR_SET_CYCLES:   read_value = set_cycles;
       ADDR_SCRATCH:      read_value = scratch_q;
diff -ru a/rtl/thp_rev_ties.sv b/rtl/thp_rev_ties.sv
--- a/rtl/thp_rev_ties.sv	2026-12-24 20:47:02.533967579 +0000
+++ b/rtl/thp_rev_ties.sv	2026-12-24 21:16:12.591932335 +0000
@@ -2,8 +2,8 @@
 // thp_rev_ties.sv    Revision field of the ID register from kit tie cells
 // ---------------------------------------------------------------------------
 //
-// ID[7:0] is the revision (Interface Specification, register map), 0x01 in
-// this base. Each bit has a tie-high and a tie-low cell, placed side by side
+// ID[7:0] is the revision (Interface Specification, register map), 0x02 in
+// revision rev2 (0x01 in the base). Each bit has a tie-high and a tie-low cell, placed side by side
 // by the floorplan (flow/spare_places.csv) and kept unchanged by every later
 // stage; the bit's net is wired to the cell of the base's level, and the
 // other cell's output stays open. A new revision moves a bit's wire to the
@@ -33,7 +33,9 @@
   (* keep *) sg13g2_tiehi rev_hi_7 (.L_HI(rev_hi[7]));
   (* keep *) sg13g2_tielo rev_lo_7 (.L_LO(rev_lo[7]));
 
-  // Revision 0x01
-  assign revision = {rev_lo[7:1], rev_hi[0]};
+  // Revision 0x02. Bit 1 takes its tie-high. Bit 0 takes the tie-low of
+  // bit 3, because the base routed another net's Metal2 over the only track
+  // that reaches rev_lo_0's output.
+  assign revision = {rev_lo[7:2], rev_hi[1], rev_lo[3]};
 
 endmodule
diff -ru a/rtl/thp_spare_cluster.sv b/rtl/thp_spare_cluster.sv
--- a/rtl/thp_spare_cluster.sv	2026-12-24 20:47:02.534065616 +0000
+++ b/rtl/thp_spare_cluster.sv	2026-12-24 20:47:11.383020767 +0000
@@ -40,3 +40,40 @@
                                   .SCD(spare_lo), .SCE(scan_en), .Q());
 
 endmodule
+
+// A cluster whose flip-flop a metal-only change has taken into use
+// (Specification, metal-only change rev2): the same cells under the same
+// names, the flip-flop's D from the new logic and its Q to it. The cluster's
+// gates that the change wires stand here with their base ties, since the
+// change's logic is described where it belongs (thp_regs).
+
+module thp_spare_cluster_ff (
+  input logic clk,
+  input logic rst_n,
+  input logic scan_en,
+  input logic ff_d,
+  output logic ff_q
+);
+
+  logic spare_lo;
+
+  (* keep *) sg13g2_tielo     spare_tielo   (.L_LO(spare_lo));
+
+  (* keep *) sg13g2_nand2_1   spare_nand2_0 (.A(spare_lo), .B(spare_lo), .Y());
+  (* keep *) sg13g2_nand2_1   spare_nand2_1 (.A(spare_lo), .B(spare_lo), .Y());
+  (* keep *) sg13g2_nor2_1    spare_nor2_0  (.A(spare_lo), .B(spare_lo), .Y());
+  (* keep *) sg13g2_nor2_1    spare_nor2_1  (.A(spare_lo), .B(spare_lo), .Y());
+  (* keep *) sg13g2_inv_2     spare_inv_0   (.A(spare_lo), .Y());
+  (* keep *) sg13g2_inv_2     spare_inv_1   (.A(spare_lo), .Y());
+  (* keep *) sg13g2_and2_1    spare_and2    (.A(spare_lo), .B(spare_lo), .X());
+  (* keep *) sg13g2_or2_1     spare_or2     (.A(spare_lo), .B(spare_lo), .X());
+  (* keep *) sg13g2_xor2_1    spare_xor2    (.A(spare_lo), .B(spare_lo), .X());
+  (* keep *) sg13g2_mux2_1    spare_mux2    (.A0(spare_lo), .A1(spare_lo), .S(spare_lo), .X());
+  (* keep *) sg13g2_a21oi_1   spare_a21oi   (.A1(spare_lo), .A2(spare_lo), .B1(spare_lo), .Y());
+  (* keep *) sg13g2_o21ai_1   spare_o21ai   (.A1(spare_lo), .A2(spare_lo), .B1(spare_lo), .Y());
+  (* keep *) sg13g2_buf_2     spare_buf     (.A(spare_lo), .X());
+
+  (* keep *) sg13g2_sdfrbpq_1 spare_dff     (.CLK(clk), .D(ff_d), .RESET_B(rst_n),
+                                  .SCD(spare_lo), .SCE(scan_en), .Q(ff_q));
+
+endmodule
diff -ru a/rtl/thp_spare_set.sv b/rtl/thp_spare_set.sv
--- a/rtl/thp_spare_set.sv	2026-12-24 20:47:02.534091034 +0000
+++ b/rtl/thp_spare_set.sv	2026-12-24 20:47:11.383066777 +0000
@@ -1,4 +1,5 @@
-// Generated by flow/spare_grid.py; do not edit.
+// Generated by flow/spare_grid.py and patched by the metal-only change rev2
+// (eco/rev2), which takes the flip-flops of spare_c47 and spare_c23.
 // ---------------------------------------------------------------------------
 // thp_spare_set.sv    Spare-cell clusters for metal-only changes
 // ---------------------------------------------------------------------------
@@ -7,7 +8,9 @@
 module thp_spare_set (
   input logic clk,
   input logic rst_n,
-  input logic scan_en
+  input logic scan_en,
+  input logic [1:0] flag_d,
+  output logic [1:0] flag_q
 );
 
   thp_spare_cluster spare_c00 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
@@ -33,7 +36,7 @@
   thp_spare_cluster spare_c20 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c21 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c22 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
-  thp_spare_cluster spare_c23 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
+  thp_spare_cluster_ff spare_c23 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ff_d(flag_d[1]), .ff_q(flag_q[1]));
   thp_spare_cluster spare_c24 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c25 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c26 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
@@ -57,7 +60,7 @@
   thp_spare_cluster spare_c44 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c45 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c46 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
-  thp_spare_cluster spare_c47 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
+  thp_spare_cluster_ff spare_c47 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ff_d(flag_d[0]), .ff_q(flag_q[0]));
   thp_spare_cluster spare_c48 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c49 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
   thp_spare_cluster spare_c50 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
