// ----------------------------------------------------------------------------
// fwd_rewriter.sv    Header rewrite and CRC regeneration
// ----------------------------------------------------------------------------

module fwd_rewriter
  import fwd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [BCNT_W-1:0] in_bcnt,
  input  logic              in_err,
  input  logic              in_short,
  input  logic              in_abort,
  input  logic [7:0]        in_new_id,
  input  logic [7:0]        in_hop,
  input  logic [DATA_W-1:0] in_data,

  output logic              out_valid,
  output logic              out_sop,
  output logic              out_eop,
  output logic [BCNT_W-1:0] out_bcnt,
  output logic              out_err,
  output logic [DATA_W-1:0] out_data
);

  localparam int          BYTES      = DATA_W / 8;
  localparam int          CRC_BYTES  = 4;
  localparam int          CRC_PLACES = BYTES - CRC_BYTES + 1;
  localparam logic [31:0] CRC_SEED   = 32'hFFFF_FFFF;

  localparam crc_state_matrix_t BACK_4  = crc_zero_matrix(-4);
  localparam crc_state_matrix_t BACK_8  = crc_zero_matrix(-8);
  localparam crc_state_matrix_t BACK_12 = crc_zero_matrix(-12);

  // --------------------------------------------------------------------------
  // Stage 1: header rewrite and coarse rewind
  // --------------------------------------------------------------------------

  logic              first;
  logic              regenerate;
  logic [3:0]        pad_bytes;
  logic [3:0]        rewind_bytes;
  logic [DATA_W-1:0] rewritten;
  logic [31:0]       crc_state;
  logic [31:0]       crc_start;
  logic [1:0]        coarse_select;
  logic [31:0]       rewound;

  logic              mid_valid;
  logic              mid_sop;
  logic              mid_eop;
  logic [BCNT_W-1:0] mid_bcnt;
  logic              mid_err;
  logic              mid_regenerate;
  logic              mid_abort;
  logic [3:0]        mid_rewind;
  logic [31:0]       mid_state;
  logic [DATA_W-1:0] mid_data;

  // An abort token is turned into a 4-byte end flit here, so stage 2 treats
  // it as an end flit with no payload.
  assign first        = in_sop & ~in_abort;
  assign regenerate   = in_abort | (in_eop & ~in_short);
  assign pad_bytes    = 4'(BYTES + CRC_BYTES - in_bcnt);
  assign rewind_bytes = (regenerate & ~in_abort) ? pad_bytes : 4'd0;

  // Header rewrite
  always_comb begin
    rewritten = in_data;
    if (first) begin
      rewritten[7:0]  = in_new_id;
      rewritten[15:8] = in_hop;
    end
  end

  // The whole rewind chain and the 16-byte step do not fit one cycle, so the
  // state is rewound here by the 4-byte multiples of the pad and fwd_crc32
  // rewinds the last 0 to 3 bytes. Flits of one egress come at least two
  // cycles apart, so crc_state is final before the next flit reaches here.
  assign crc_start     = first ? CRC_SEED : crc_state;
  assign coarse_select = rewind_bytes[3:2];

  always_comb begin
    case (coarse_select)
      2'd1:    rewound = crc_apply_state(BACK_4, crc_start);
      2'd2:    rewound = crc_apply_state(BACK_8, crc_start);
      2'd3:    rewound = crc_apply_state(BACK_12, crc_start);
      default: rewound = crc_start;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_sop        <= first;
    mid_eop        <= in_eop | in_abort;
    mid_bcnt       <= in_abort ? BCNT_W'(CRC_BYTES) : in_bcnt;
    mid_err        <= in_abort | (in_eop & (in_err | in_short));
    mid_regenerate <= regenerate;
    mid_abort      <= in_abort;
    mid_rewind     <= rewind_bytes;
    mid_state      <= rewound;
    mid_data       <= rewritten;
  end

  // --------------------------------------------------------------------------
  // Stage 2: alignment, fine rewind, CRC step and insertion
  // --------------------------------------------------------------------------

  logic [BCNT_W-1:0]     crc_offset;
  logic                  payload_empty;
  logic [CRC_PLACES-1:0] crc_place;
  logic [BYTES-1:0]      crc_cover;
  logic [DATA_W-1:0]     aligned;
  logic [31:0]           crc_next;
  logic [31:0]           crc_end;
  logic [31:0]           crc_field;
  logic [DATA_W-1:0]     inserted;

  assign crc_offset    = mid_bcnt - BCNT_W'(CRC_BYTES);
  assign payload_empty = crc_offset == '0;

  // CRC byte positions
  always_comb begin
    crc_place = '0;
    crc_cover = '0;
    for (int j = 0; j < CRC_PLACES; j++) begin
      crc_place[j] = mid_regenerate & (crc_offset == BCNT_W'(j));
    end
    for (int j = 0; j < BYTES; j++) begin
      for (int k = 0; k < CRC_BYTES; k++) begin
        if (j - k >= 0 && j - k < CRC_PLACES) begin
          crc_cover[j] = crc_cover[j] | crc_place[j-k];
        end
      end
    end
  end

  // End flit payload to the top
  assign aligned = mid_data << (8 * mid_rewind);

  fwd_crc32 u_crc (
    .state_in    (mid_state),
    .rewind_bytes({2'b00, mid_rewind[1:0]}),
    .data_in     (aligned),
    .state_out   (crc_next)
  );

  // Running state
  always_ff @(posedge clk) begin
    if (mid_valid) begin
      crc_state <= crc_next;
    end
  end

  // With no payload the pad would be 16 bytes, so no rewind was applied and
  // mid_state is still the state of the packet so far. An errored packet gets
  // the complement of its CRC, which is the register before final inversion.
  assign crc_end   = payload_empty ? mid_state : crc_next;
  assign crc_field = mid_err ? crc_end : ~crc_end;

  // CRC insertion
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      inserted[8*j +: 8] = mid_data[8*j +: 8] & {8{~crc_cover[j] & ~mid_abort}};
      for (int k = 0; k < CRC_BYTES; k++) begin
        if (j - k >= 0 && j - k < CRC_PLACES) begin
          inserted[8*j +: 8] = inserted[8*j +: 8] | (crc_field[8*k +: 8] & {8{crc_place[j-k]}});
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sop  <= mid_sop;
    out_eop  <= mid_eop;
    out_bcnt <= mid_bcnt;
    out_err  <= mid_err;
    out_data <= inserted;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Back-to-back flits would read crc_state before it is updated
  always @(posedge clk) begin
    pacing_check : assert (!(mid_valid && in_valid));
  end

endmodule
