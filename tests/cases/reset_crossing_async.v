// ----------------------------------------------------------------------------
// reset_crossing_async.v    Core reset reaching pclk registers asynchronously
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
  output late,
  output after,
  output pin,
  output data
);

  wire one;
  wire both_n;
  wire core_flag;
  wire seen_meta;
  wire seen;
  wire busy_next;
  wire held_clk;
  wire late_next;
  wire late_meta;
  wire single;
  wire after_next;
  wire pin_next;
  wire data_next;

  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_and2_1 both_gate (.A(rst_n), .B(presetn), .X(both_n));

  // Core register that the core reset clears
  sg13g2_dfrbpq_1 core_flag_reg (.CLK(clk), .D(request), .RESET_B(rst_n), .Q(core_flag));

  // Faults: a synchronizer cleared by both resets feeding a register and a
  // clock gate, and a first stage with logic ahead of it
  sg13g2_dfrbpq_1 seen_meta_reg (.CLK(pclk), .D(core_flag), .RESET_B(both_n), .Q(seen_meta));
  sg13g2_dfrbpq_1 seen_reg (.CLK(pclk), .D(seen_meta), .RESET_B(both_n), .Q(seen));
  sg13g2_and2_1 busy_gate (.A(seen), .B(select), .X(busy_next));
  sg13g2_dfrbpq_1 busy_reg (.CLK(pclk), .D(busy_next), .RESET_B(presetn), .Q(busy));
  sg13g2_slgcp_1 held_gate (.GATE(seen), .SCE(scan_en), .CLK(pclk), .GCLK(held_clk));
  sg13g2_dfrbpq_1 held_reg (.CLK(held_clk), .D(select), .RESET_B(one), .Q(held));
  sg13g2_and2_1 late_gate (.A(core_flag), .B(select), .X(late_next));
  sg13g2_dfrbpq_1 late_meta_reg (.CLK(pclk), .D(late_next), .RESET_B(presetn), .Q(late_meta));
  sg13g2_dfrbpq_1 late_reg (.CLK(pclk), .D(late_meta), .RESET_B(presetn), .Q(late));

  // Faults: one stage whose output feeds logic, and the pin through logic
  sg13g2_dfrbpq_1 single_reg (.CLK(pclk), .D(core_flag), .RESET_B(presetn), .Q(single));
  sg13g2_and2_1 after_gate (.A(single), .B(select), .X(after_next));
  sg13g2_dfrbpq_1 after_reg (.CLK(pclk), .D(after_next), .RESET_B(presetn), .Q(after));
  sg13g2_and2_1 pin_gate (.A(rst_n), .B(select), .X(pin_next));
  sg13g2_dfrbpq_1 pin_reg (.CLK(pclk), .D(pin_next), .RESET_B(presetn), .Q(pin));

  // Core data register without reset, in the reset's own domain
  sg13g2_and2_1 data_gate (.A(core_flag), .B(select), .X(data_next));
  sg13g2_dfrbpq_1 data_reg (.CLK(clk), .D(data_next), .RESET_B(one), .Q(data));

endmodule
