// -----------------------------------------------------------------------------
// unit.v    Small scan netlist with known fault classes
// -----------------------------------------------------------------------------

module atpg_unit (clk, rst_n, scan_en, test_mode, a, b, c, y, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input c;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire q0, q1, q2, q3, q4;
 wire reset, gated;
 wire ab, not_a, not_a_c, bc, majority;
 wire low, dead, mixed;
 wire [1:0] bus_out;
 wire from_macro;
 wire high;

 // Reset: the synchronizer path is bypassed in test mode
 sg13g2_mux2_1 reset_mux (.A0(q0), .A1(rst_n), .S(test_mode), .X(reset));

 // Consensus term bc is redundant in ab + !a c + bc
 sg13g2_and2_1 term_ab (.A(a), .B(b), .X(ab));
 sg13g2_inv_2 invert_a (.A(a), .Y(not_a));
 sg13g2_and2_1 term_ac (.A(not_a), .B(c), .X(not_a_c));
 sg13g2_and2_1 term_bc (.A(b), .B(c), .X(bc));
 sg13g2_or3_1 consensus (.A(ab), .B(not_a_c), .C(bc), .X(majority));

 // A tie holds one input of an AND low
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_and2_1 tied_and (.A(low), .B(c), .X(dead));
 sg13g2_xor2_1 tied_xor (.A(dead), .B(q1), .X(mixed));

 // Black box read data
 sg13g2_tiehi tie_high (.L_HI(high));
 unit_blackbox box (.CLK(clk), .EN(high), .DIN({b, a}), .DOUT(bus_out));
 sg13g2_and2_1 box_and (.A(bus_out[0]), .B(q2), .X(from_macro));

 // Clock gate in front of flop 2
 sg13g2_slgcp_1 gate (.GATE(q3), .SCE(scan_en), .CLK(clk), .GCLK(gated));

 // Chain scan_in[0] -> f0 -> f1 -> f2 -> f3 -> f4 -> scan_out[0]
 sg13g2_sdfrbpq_1 f0 (.Q(q0), .CLK(clk), .RESET_B(reset), .SCD(scan_in[0]), .D(majority), .SCE(scan_en));
 sg13g2_sdfrbpq_1 f1 (.Q(q1), .CLK(clk), .RESET_B(reset), .SCD(q0), .D(mixed), .SCE(scan_en));
 sg13g2_sdfrbpq_1 f2 (.Q(q2), .CLK(gated), .RESET_B(reset), .SCD(q1), .D(from_macro), .SCE(scan_en));
 sg13g2_sdfrbpq_1 f3 (.Q(q3), .CLK(clk), .RESET_B(reset), .SCD(q2), .D(q0), .SCE(scan_en));
 sg13g2_buf_2 out_buffer (.A(q3), .X(y));

 // Holds its own state unless scan enable is high
 sg13g2_sdfrbpq_1 f4 (.Q(q4), .CLK(clk), .RESET_B(reset), .SCD(q3), .D(q4), .SCE(scan_en));
 sg13g2_buf_2 scan_buffer (.A(q4), .X(scan_out[0]));
endmodule
