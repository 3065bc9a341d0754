// ----------------------------------------------------------------------------
// on_list_cells.v    Gated register netlist within the approved list
// ----------------------------------------------------------------------------

module on_list_cells (clk, rst_n, enable, test_mode, a, b, q);
  input clk;
  input rst_n;
  input enable;
  input test_mode;
  input a;
  input b;
  output q;

  wire clk_root;
  wire clk_gated;
  wire clk_leaf;
  wire d;
  wire one;

  sg13g2_buf_4 u_root (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 u_gate (.CLK(clk_root), .GATE(enable), .SCE(test_mode), .GCLK(clk_gated));
  sg13g2_buf_2 u_leaf (.A(clk_gated), .X(clk_leaf));
  sg13g2_nand2_1 u_logic (.A(a), .B(b), .Y(d));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk_leaf), .D(d), .RESET_B(rst_n), .Q(q));
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_fill_2 u_fill ();
endmodule
