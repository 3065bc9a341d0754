// ----------------------------------------------------------------------------
// reset_crossing_sync.v    Core reset seen in pclk through a synchronizer
// ----------------------------------------------------------------------------

module reset_crossings (
  input  clk,
  input  pclk,
  input  rst_n,
  input  presetn,
  input  scan_en,
  input  request,
  input  select,
  output busy,
  output held,
  output soft,
  output data
);

  wire one;
  wire core_flag;
  wire seen_meta;
  wire seen;
  wire busy_next;
  wire held_clk;
  wire data_next;
  wire running_meta;
  wire running;
  wire soft_next;

  sg13g2_tiehi tie_high (.L_HI(one));

  // Core register that the core reset clears
  sg13g2_dfrbpq_1 core_flag_reg (.CLK(clk), .D(request), .RESET_B(rst_n), .Q(core_flag));

  // Synchronizer into pclk, cleared by the APB reset alone
  sg13g2_dfrbpq_1 seen_meta_reg (.CLK(pclk), .D(core_flag), .RESET_B(presetn), .Q(seen_meta));
  sg13g2_dfrbpq_1 seen_reg (.CLK(pclk), .D(seen_meta), .RESET_B(presetn), .Q(seen));

  // Registers that outlive the core reset
  sg13g2_and2_1 busy_gate (.A(seen), .B(select), .X(busy_next));
  sg13g2_dfrbpq_1 busy_reg (.CLK(pclk), .D(busy_next), .RESET_B(presetn), .Q(busy));
  sg13g2_slgcp_1 held_gate (.GATE(seen), .SCE(scan_en), .CLK(pclk), .GCLK(held_clk));
  sg13g2_dfrbpq_1 held_reg (.CLK(held_clk), .D(select), .RESET_B(one), .Q(held));

  // The pin sampled in pclk, and a register that the sampled reset clears
  sg13g2_dfrbpq_1 running_meta_reg (.CLK(pclk), .D(rst_n), .RESET_B(presetn), .Q(running_meta));
  sg13g2_dfrbpq_1 running_reg (.CLK(pclk), .D(running_meta), .RESET_B(presetn), .Q(running));
  sg13g2_and2_1 soft_gate (.A(busy), .B(select), .X(soft_next));
  sg13g2_dfrbpq_1 soft_reg (.CLK(pclk), .D(soft_next), .RESET_B(running), .Q(soft));

  // Core data register without reset, in the reset's own domain
  sg13g2_and2_1 data_gate (.A(core_flag), .B(select), .X(data_next));
  sg13g2_dfrbpq_1 data_reg (.CLK(clk), .D(data_next), .RESET_B(one), .Q(data));

endmodule
