// ----------------------------------------------------------------------------
// fwd_pkg.sv    Shared sizes and CRC-32 matrix builders
// ----------------------------------------------------------------------------

package fwd_pkg;

  localparam int PORTS       = 3;
  localparam int DATA_W      = 128;
  localparam int BCNT_W      = 5;
  localparam int FIFO_DEPTH  = 256;
  localparam int PTR_W       = 8;
  localparam int COUNT_W     = 9;
  localparam int DESC_COUNT  = 16;
  localparam int DESC_W      = 4;
  localparam int CREDIT_W    = 9;
  localparam int ENTRY_W     = 32;

  // Port numbers, also the bits of a destination mask
  localparam int PORT_UP_DN  = 0;
  localparam int PORT_LOC    = 1;
  localparam int PORT_BYP    = 2;

  // --------------------------------------------------------------------------
  // CRC-32 matrices
  // --------------------------------------------------------------------------

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  // Row r of a state matrix sits at bits 32*r +: 32 and of a data matrix at
  // 128*r +: 128. Both are flat because Icarus cannot index a two-dimensional
  // packed constant with a variable.
  typedef logic [32*32-1:0]  crc_state_matrix_t;
  typedef logic [32*128-1:0] crc_data_matrix_t;

  // One byte in, bit 0 first
  function automatic logic [31:0] crc_feed_byte(input logic [31:0] state,
                                                input logic [7:0]  data);
    logic [31:0] result;
    result = state ^ {24'd0, data};
    for (int n = 0; n < 8; n++) begin
      result = (result >> 1) ^ (result[0] ? CRC_POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  // A negative count steps the register back over zero bytes. The bit that
  // left at bit 0 is the one the polynomial set at bit 31, which makes the
  // zero-bit shift invertible.
  function automatic logic [31:0] crc_zero_bytes(input logic [31:0] state,
                                                 input int          count);
    logic [31:0] result;
    logic        low;
    result = state;
    for (int n = 0; n < count; n++) begin
      result = crc_feed_byte(result, 8'h00);
    end
    for (int n = 0; n < -8 * count; n++) begin
      low    = result[31];
      result = result ^ (low ? CRC_POLYNOMIAL : 32'd0);
      result = {result[30:0], low};
    end
    return result;
  endfunction

  // Zero-byte step as a matrix
  function automatic crc_state_matrix_t crc_zero_matrix(input int count);
    crc_state_matrix_t matrix;
    logic [31:0]       image;
    for (int column = 0; column < 32; column++) begin
      image = crc_zero_bytes(32'd1 << column, count);
      for (int row = 0; row < 32; row++) begin
        matrix[32*row + column] = image[row];
      end
    end
    return matrix;
  endfunction

  // Data half of a 16-byte step, byte 0 first
  function automatic crc_data_matrix_t crc_data_matrix();
    crc_data_matrix_t matrix;
    logic [127:0]     block;
    logic [31:0]      image;
    for (int column = 0; column < 128; column++) begin
      block = 128'd1 << column;
      image = '0;
      for (int n = 0; n < 16; n++) begin
        image = crc_feed_byte(image, block[8*n +: 8]);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[128*row + column] = image[row];
      end
    end
    return matrix;
  endfunction

  // Matrix products
  function automatic logic [31:0] crc_apply_state(input crc_state_matrix_t matrix,
                                                  input logic [31:0]       state);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[32*row +: 32] & state);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_apply_data(input crc_data_matrix_t matrix,
                                                 input logic [127:0]     data);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[128*row +: 128] & data);
    end
    return result;
  endfunction

endpackage
