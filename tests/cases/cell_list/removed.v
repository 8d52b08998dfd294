// -----------------------------------------------------------------------------
// removed.v    Netlist that uses two removed cells
// -----------------------------------------------------------------------------

module cell_list_case (clk, rst_n, a, b, c, d, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  wire n2;

  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_buf_1 u_buf (.A(n1), .X(n2));
  sg13g2_dfrbpq_1 \u_reg[0] (.CLK(clk), .RESET_B(rst_n), .D(n2), .Q(y));
endmodule
