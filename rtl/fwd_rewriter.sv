// ----------------------------------------------------------------------------
// fwd_rewriter.sv    Header rewrite and CRC regeneration
// ----------------------------------------------------------------------------

module fwd_rewriter
  import fwd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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

  localparam crc_state_matrix_t BACK_1  = crc_zero_matrix(-1);
  localparam crc_state_matrix_t BACK_2  = crc_zero_matrix(-2);
  localparam crc_state_matrix_t BACK_3  = crc_zero_matrix(-3);
  localparam crc_state_matrix_t BACK_4  = crc_zero_matrix(-4);
  localparam crc_state_matrix_t BACK_8  = crc_zero_matrix(-8);
  localparam crc_state_matrix_t BACK_12 = crc_zero_matrix(-12);

  // Zero-byte rewind, coarse then fine
  function automatic logic [31:0] crc_rewind(input logic [31:0] state,
                                             input logic [3:0]  count);
    logic [31:0] coarse;
    case (count[3:2])
      2'd1:    coarse = crc_apply_state(BACK_4, state);
      2'd2:    coarse = crc_apply_state(BACK_8, state);
      2'd3:    coarse = crc_apply_state(BACK_12, state);
      default: coarse = state;
    endcase
    case (count[1:0])
      2'd1:    return crc_apply_state(BACK_1, coarse);
      2'd2:    return crc_apply_state(BACK_2, coarse);
      2'd3:    return crc_apply_state(BACK_3, coarse);
      default: return coarse;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: header rewrite, CRC rewind and alignment
  // --------------------------------------------------------------------------

  logic              first;
  logic              regenerate;
  logic              rewind_enable;
  logic [3:0]        pad_bytes;
  logic [3:0]        rewind_bytes;
  logic [DATA_W-1:0] rewritten;
  logic [DATA_W-1:0] aligned;
  logic [31:0]       crc_state;
  logic [31:0]       state_rewound;
  logic [31:0]       seed_rewound;
  logic [31:0]       rewound;

  logic              mid_valid;
  logic              mid_sop;
  logic              mid_eop;
  logic [BCNT_W-1:0] mid_bcnt;
  logic              mid_err;
  logic              mid_regenerate;
  logic              mid_abort;
  logic [31:0]       mid_state;
  logic [DATA_W-1:0] mid_data;
  logic [DATA_W-1:0] mid_aligned;

  // An abort token is turned into a 4-byte end flit here, so stage 2 treats
  // it as an end flit with no payload.
  assign first         = in_sop & ~in_abort;
  assign regenerate    = in_abort | (in_eop & ~in_short);
  assign rewind_enable = regenerate & ~in_abort;
  assign pad_bytes     = 4'(BYTES + CRC_BYTES - in_bcnt);
  assign rewind_bytes  = rewind_enable ? pad_bytes : 4'd0;

  // Header rewrite
  always_comb begin
    rewritten = in_data;
    if (first) begin
      rewritten[7:0]  = in_new_id;
      rewritten[15:8] = in_hop;
    end
  end

  // The rewind and the 16-byte step do not fit one cycle together, so the
  // state is rewound over the whole pad here and stage 2 only steps. Flits of
  // one egress come at least two cycles apart, so crc_state is final before
  // the next flit reaches here.
  assign state_rewound = crc_rewind(crc_state, pad_bytes);
  assign seed_rewound  = crc_rewind(CRC_SEED, pad_bytes);

  // Start and rewind are chosen last, so that decoding sop, eop and abort
  // overlaps the matrix products. The seed path folds to a constant table.
  always_comb begin
    case ({first, rewind_enable})
      2'b11:   rewound = seed_rewound;
      2'b10:   rewound = CRC_SEED;
      2'b01:   rewound = state_rewound;
      default: rewound = crc_state;
    endcase
  end

  // End flit payload to the top
  assign aligned = rewritten << (8 * rewind_bytes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  // Stage registers load only with a flit, so the gate takes the valid that
  // enters with it
  logic mid_clk;

  fwd_clock_gate u_mid_gate (
    .clk    (clk),
    .enable (in_valid),
    .scan_en(scan_en),
    .gclk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_sop        <= first;
    mid_eop        <= in_eop | in_abort;
    mid_bcnt       <= in_abort ? BCNT_W'(CRC_BYTES) : in_bcnt;
    mid_err        <= in_abort | (in_eop & (in_err | in_short));
    mid_regenerate <= regenerate;
    mid_abort      <= in_abort;
    mid_state      <= rewound;
    mid_data       <= rewritten;
    mid_aligned    <= aligned;
  end

  // --------------------------------------------------------------------------
  // Stage 2: CRC step and insertion
  // --------------------------------------------------------------------------

  logic [BCNT_W-1:0]     crc_offset;
  logic                  payload_empty;
  logic [CRC_PLACES-1:0] crc_place;
  logic [BYTES-1:0]      crc_cover;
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

  fwd_crc32 u_crc (
    .state_in    (mid_state),
    .rewind_bytes(4'd0),
    .data_in     (mid_aligned),
    .state_out   (crc_next)
  );

  // Running state
  logic state_clk;

  fwd_clock_gate u_state_gate (
    .clk    (clk),
    .enable (mid_valid),
    .scan_en(scan_en),
    .gclk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    crc_state <= crc_next;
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

  logic out_clk;

  fwd_clock_gate u_out_gate (
    .clk    (clk),
    .enable (mid_valid),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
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
