// -----------------------------------------------------------------------------
// approved.v    Netlist built only from approved cells
// -----------------------------------------------------------------------------

module cell_list_case (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_buf_2 u_buf (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 \u_reg[0] (.CLK(clk), .RESET_B(rst_n), .D(n2), .Q(y));
  sg13g2_tiehi u_tie (.L_HI());
  sg13g2_fill_2 u_fill ();
endmodule
