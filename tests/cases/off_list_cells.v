// ----------------------------------------------------------------------------
// off_list_cells.v    Register netlist with excluded and clock cells
// ----------------------------------------------------------------------------

module off_list_cells (clk, rst_n, a, q);
  input clk;
  input rst_n;
  input [3:0] a;
  output q;

  wire clk_leaf;
  wire d;

  sg13g2_buf_1 u_leaf (.A(clk), .X(clk_leaf));
  sg13g2_nand4_1 u_logic (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(d));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk_leaf), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
