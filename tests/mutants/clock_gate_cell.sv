// ----------------------------------------------------------------------------
// clock_gate_cell.sv    Kit clock gate cell for the proofs
// ----------------------------------------------------------------------------

// The proofs read fwd_clock_gate as written, and this module stands in for
// the kit cell inside it. As in the cell, GATE | SCE is held in a latch that
// is open while CLK is low, and GCLK is CLK and the latch. A rising edge of
// CLK therefore reaches GCLK exactly when the enable or scan_en was high at
// the end of the low phase, which is the value a register on CLK samples at
// that edge. The register behind the gate takes the same edges as an
// enabled register on CLK, so a proof on this model holds for the cell.
// sby must run with multiclock on, which keeps the latch and the gated clock.

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule
