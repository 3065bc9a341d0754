// ----------------------------------------------------------------------------
// fwd_clock_gate.sv    Clock gate cell wrapper
// ----------------------------------------------------------------------------

module fwd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The kit has this gate only at drive 1; it is the one drive-1 cell
  // allowed on a clock net. The test input takes scan_en rather than
  // test_mode, so that every gate is open in shift and follows its enable
  // in capture.
  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (scan_en),
    .GCLK(gclk)
  );

endmodule
