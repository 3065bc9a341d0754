// ----------------------------------------------------------------------------
// fwd_clock_gate.sv    Clock gate cell wrapper
// ----------------------------------------------------------------------------

module fwd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // The kit has this gate only at drive 1; it is the one drive-1 cell
  // allowed on a clock net.
  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_mode),
    .GCLK(gclk)
  );

endmodule
