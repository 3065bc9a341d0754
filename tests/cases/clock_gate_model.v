// ----------------------------------------------------------------------------
// clock_gate_model.v    Zero-delay model of the kit clock gate
// ----------------------------------------------------------------------------

// The Liberty describes this cell by a state table, which the generated
// cell models leave out, so its function is written here.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
