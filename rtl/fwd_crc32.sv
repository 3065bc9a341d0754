// ----------------------------------------------------------------------------
// fwd_crc32.sv    CRC-32 rewind and 16-byte step
// ----------------------------------------------------------------------------

module fwd_crc32 (
  input  logic [31:0]  state_in,
  input  logic [3:0]   rewind_bytes,
  input  logic [127:0] data_in,
  output logic [31:0]  state_out
);

endmodule
