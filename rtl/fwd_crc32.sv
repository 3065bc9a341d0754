// ----------------------------------------------------------------------------
// fwd_crc32.sv    CRC-32 rewind and 16-byte step
// ----------------------------------------------------------------------------

module fwd_crc32 (
  input  logic [31:0]  state_in,
  input  logic [3:0]   rewind_bytes,
  input  logic [127:0] data_in,
  output logic [31:0]  state_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  typedef logic [31:0][159:0] step_matrix_t;
  typedef logic [31:0][31:0]  rewind_matrix_t;

  // --------------------------------------------------------------------------
  // Matrices built at elaboration
  // --------------------------------------------------------------------------

  // Rows select the inputs {data_in, state} that are XORed into each output
  function automatic step_matrix_t build_step();
    step_matrix_t matrix;
    logic [159:0] source;
    logic [31:0]  state;
    logic         feedback;
    matrix = '0;
    for (int column = 0; column < 160; column++) begin
      source = '0;
      source[column] = 1'b1;
      state = source[31:0];
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        feedback = state[0] ^ source[32 + bit_index];
        state = state >> 1;
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  // Bit 31 after a zero-bit shift is the bit that left at bit 0, which
  // makes the shift invertible.
  function automatic rewind_matrix_t build_rewind(input int zero_bytes);
    rewind_matrix_t matrix;
    logic [31:0]    state;
    logic           feedback;
    matrix = '0;
    for (int column = 0; column < 32; column++) begin
      state = '0;
      state[column] = 1'b1;
      for (int bit_index = 0; bit_index < 8 * zero_bytes; bit_index++) begin
        feedback = state[31];
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
        state = {state[30:0], feedback};
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] apply_rewind(input rewind_matrix_t matrix,
                                               input logic [31:0]   state);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[row] & state);
    end
    return result;
  endfunction

  localparam step_matrix_t   STEP     = build_step();
  localparam rewind_matrix_t REWIND_1 = build_rewind(1);
  localparam rewind_matrix_t REWIND_2 = build_rewind(2);
  localparam rewind_matrix_t REWIND_4 = build_rewind(4);
  localparam rewind_matrix_t REWIND_8 = build_rewind(8);

  // --------------------------------------------------------------------------
  // Rewind stages
  // --------------------------------------------------------------------------

  logic [31:0] rewound_1;
  logic [31:0] rewound_2;
  logic [31:0] rewound_4;
  logic [31:0] rewound_8;

  assign rewound_1 = rewind_bytes[0] ? apply_rewind(REWIND_1, state_in)  : state_in;
  assign rewound_2 = rewind_bytes[1] ? apply_rewind(REWIND_2, rewound_1) : rewound_1;
  assign rewound_4 = rewind_bytes[2] ? apply_rewind(REWIND_4, rewound_2) : rewound_2;
  assign rewound_8 = rewind_bytes[3] ? apply_rewind(REWIND_8, rewound_4) : rewound_4;

  // --------------------------------------------------------------------------
  // 16-byte step
  // --------------------------------------------------------------------------

  logic [159:0] step_source;

  assign step_source = {data_in, rewound_8};

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      state_out[row] = ^(STEP[row] & step_source);
    end
  end

endmodule
