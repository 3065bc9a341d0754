// ----------------------------------------------------------------------------
// fwd_crc32.sv    CRC-32 rewind and 16-byte step
// ----------------------------------------------------------------------------

module fwd_crc32
  import fwd_pkg::*;
(
  input  logic [31:0]  state_in,
  input  logic [3:0]   rewind_bytes,
  input  logic [127:0] data_in,
  output logic [31:0]  state_out
);

  localparam crc_state_matrix_t BACK_1   = crc_zero_matrix(-1);
  localparam crc_state_matrix_t BACK_2   = crc_zero_matrix(-2);
  localparam crc_state_matrix_t BACK_3   = crc_zero_matrix(-3);
  localparam crc_state_matrix_t AHEAD_4  = crc_zero_matrix(4);
  localparam crc_state_matrix_t AHEAD_8  = crc_zero_matrix(8);
  localparam crc_state_matrix_t AHEAD_12 = crc_zero_matrix(12);
  localparam crc_state_matrix_t AHEAD_16 = crc_zero_matrix(16);
  localparam crc_data_matrix_t  DATA     = crc_data_matrix();

  logic [1:0]  fine_select;
  logic [1:0]  coarse_select;
  logic [31:0] rewound;
  logic [31:0] advanced;

  assign fine_select   = rewind_bytes[1:0];
  assign coarse_select = rewind_bytes[3:2];

  // Fine rewind
  always_comb begin
    case (fine_select)
      2'd1:    rewound = crc_apply_state(BACK_1, state_in);
      2'd2:    rewound = crc_apply_state(BACK_2, state_in);
      2'd3:    rewound = crc_apply_state(BACK_3, state_in);
      default: rewound = state_in;
    endcase
  end

  // Stepping back 4n bytes and then ahead 16 equals stepping ahead 16 - 4n,
  // so the coarse rewind and the state half of the step share one matrix.
  always_comb begin
    case (coarse_select)
      2'd1:    advanced = crc_apply_state(AHEAD_12, rewound);
      2'd2:    advanced = crc_apply_state(AHEAD_8, rewound);
      2'd3:    advanced = crc_apply_state(AHEAD_4, rewound);
      default: advanced = crc_apply_state(AHEAD_16, rewound);
    endcase
  end

  assign state_out = advanced ^ crc_apply_data(DATA, data_in);

endmodule
