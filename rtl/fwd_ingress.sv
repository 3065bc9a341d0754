// ----------------------------------------------------------------------------
// fwd_ingress.sv    Ingress front: framing, CRC check, lookup request
// ----------------------------------------------------------------------------

module fwd_ingress
  import fwd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Link pins
  input  logic              rx_valid,
  input  logic              rx_sop,
  input  logic              rx_eop,
  input  logic [BCNT_W-1:0] rx_bcnt,
  input  logic              rx_err,
  input  logic [DATA_W-1:0] rx_data,

  // Lookup request, from the pins
  output logic              lookup_req,
  output logic [7:0]        lookup_id,

  // Lookup result, two edges after the request
  input  logic              lookup_valid,
  input  logic [ENTRY_W-1:0] lookup_entry,

  // Time-out close of the open packet
  input  logic              timeout_close,

  // FIFO write, from the input register
  output logic              wr_valid,
  output logic              wr_sop,
  output logic              wr_eop,
  output logic [BCNT_W-1:0] wr_bcnt,
  output logic              wr_err,
  output logic              wr_short,
  output logic              wr_abort,
  output logic              wr_discard,
  output logic [DATA_W-1:0] wr_data,

  // Header result
  output logic              hdr_valid,
  output logic              hdr_drop,
  output logic [2:0]        hdr_mask,
  output logic [1:0]        hdr_prio,
  output logic [7:0]        hdr_new_id,
  output logic [7:0]        hdr_hop,

  // Statistics events
  output logic              stat_rx_packet,
  output logic              stat_drop_packet,
  output logic              stat_drop_flit,
  output logic              stat_err_packet,

  // Framing state, for the time-out
  output logic              frame_valid,
  output logic              frame_open,
  output logic              open_forwarded
);

  localparam logic [31:0] CHECK_RESIDUE    = 32'hDEBB20E3;
  localparam int          MIN_PACKET_BYTES = 6;
  localparam int          CRC_BYTES        = 4;

  // The end flit is checked with its bytes past bcnt zeroed, so the expected
  // register is the residue carried on over that many zero bytes. Entry 0
  // stands for a full end flit (bcnt 16). The table is flat because Icarus
  // cannot hold a two-dimensional packed constant.
  function automatic logic [16*32-1:0] build_residues();
    logic [16*32-1:0] table_out;
    for (int bcnt = 0; bcnt < 16; bcnt++) begin
      table_out[32*bcnt +: 32] = crc_zero_bytes(CHECK_RESIDUE, (16 - bcnt) % 16);
    end
    return table_out;
  endfunction

  localparam logic [16*32-1:0] RESIDUE = build_residues();

  // --------------------------------------------------------------------------
  // Pin decode and lookup request
  // --------------------------------------------------------------------------

  logic        pin_runt;
  logic [15:0] pin_keep;

  assign pin_runt = rx_sop & rx_eop & (rx_bcnt < BCNT_W'(MIN_PACKET_BYTES));

  assign lookup_req = rx_valid & rx_sop & ~pin_runt;
  assign lookup_id  = rx_data[7:0];

  // Bytes that enter the CRC check, decoded ahead of the input register
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pin_keep[k] = ~rx_eop | (rx_bcnt > BCNT_W'(k));
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic              in_valid;
  logic              in_sop;
  logic              in_eop;
  logic              in_runt;
  logic [BCNT_W-1:0] in_bcnt;
  logic              in_err;
  logic [15:0]       in_keep;
  logic [DATA_W-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_eop   <= 1'b0;
      in_runt  <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_sop   <= rx_sop;
      in_eop   <= rx_eop;
      in_runt  <= pin_runt;
    end
  end

  // Data fields load only with a flit on the pins
  logic in_clk;

  fwd_clock_gate u_in_gate (
    .clk    (clk),
    .enable (rx_valid),
    .scan_en(scan_en),
    .gclk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_bcnt <= rx_bcnt;
    in_err  <= rx_err;
    in_keep <= pin_keep;
    in_data <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic       packet_open;
  logic [7:0] flit_count;
  logic       packet_err;

  logic start;
  logic runt;
  logic follow;
  logic stray;
  logic overlong;
  logic stored;

  assign start    = in_valid & in_sop & ~in_runt;
  assign runt     = in_valid & in_sop & in_runt;
  assign follow   = in_valid & ~in_sop & packet_open;
  assign stray    = in_valid & ~in_sop & ~packet_open;
  assign overlong = follow & ~in_eop & (flit_count == 8'd255);
  assign stored   = start | (follow & ~overlong);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      flit_count  <= '0;
      packet_err  <= 1'b0;
    end else if (in_valid) begin
      if (in_sop) begin
        packet_open <= ~in_runt & ~in_eop;
        flit_count  <= 8'd1;
        packet_err  <= in_err;
      end else begin
        packet_open <= packet_open & ~in_eop & ~overlong;
        flit_count  <= flit_count + 8'd1;
        packet_err  <= packet_err | in_err;
      end
    end else if (timeout_close) begin
      packet_open <= 1'b0;
    end
  end

  assign frame_valid = in_valid;
  assign frame_open  = packet_open;

  // --------------------------------------------------------------------------
  // CRC check
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] crc_data;
  logic [31:0]       crc_seed;
  logic [31:0]       crc_state;
  logic [31:0]       crc_next;
  logic [31:0]       crc_expected;
  logic              crc_good;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc_data[8*k +: 8] = in_data[8*k +: 8] & {8{in_keep[k]}};
    end
  end

  assign crc_seed = crc_state | {32{in_sop}};

  fwd_crc32 u_crc (
    .state_in    (crc_seed),
    .rewind_bytes(4'd0),
    .data_in     (crc_data),
    .state_out   (crc_next)
  );

  // Discarded flits leave no open packet behind, so the state may follow
  // every arriving flit.
  logic crc_clk;

  fwd_clock_gate u_crc_gate (
    .clk    (clk),
    .enable (in_valid),
    .scan_en(scan_en),
    .gclk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_next;
  end

  // An AND-OR select, because an indexed constant table is turned into a
  // ROM that synthesis then registers behind the bcnt flops.
  always_comb begin
    crc_expected = '0;
    for (int k = 0; k < 16; k++) begin
      crc_expected |= RESIDUE[32*k +: 32] & {32{in_bcnt[3:0] == 4'(k)}};
    end
  end

  assign crc_good = (crc_next == crc_expected);

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------

  logic short_end;

  assign short_end = in_eop & ~in_sop & (in_bcnt < BCNT_W'(CRC_BYTES));

  assign wr_valid   = stored;
  assign wr_sop     = start;
  assign wr_eop     = stored & in_eop;
  assign wr_bcnt    = in_bcnt;
  assign wr_err     = in_err | (~in_sop & packet_err) | short_end | ~crc_good;
  assign wr_short   = short_end;
  assign wr_abort   = (in_valid & in_sop & packet_open) | overlong;
  assign wr_discard = runt | stray | overlong;
  assign wr_data    = in_data;

  // --------------------------------------------------------------------------
  // Header pipeline
  // --------------------------------------------------------------------------

  // A packet closed with err is counted only once its lookup has shown that
  // it is forwarded. The close is carried along the header pipeline while
  // its result is still on the way.
  logic       header_due_1;
  logic       header_due_2;
  logic       runt_due_1;
  logic       runt_due_2;
  logic       closed_err_1;
  logic       closed_err_2;
  logic [7:0] hop_1;
  logic [7:0] hop_2;

  logic       close_new_err;
  logic       close_open_err;

  assign close_new_err  = start & in_eop & wr_err;
  assign close_open_err = wr_abort | (follow & in_eop & wr_err);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_due_1   <= 1'b0;
      header_due_2   <= 1'b0;
      runt_due_1     <= 1'b0;
      runt_due_2     <= 1'b0;
      closed_err_1   <= 1'b0;
      closed_err_2   <= 1'b0;
      open_forwarded <= 1'b0;
    end else begin
      header_due_1 <= start;
      header_due_2 <= header_due_1;
      runt_due_1   <= runt;
      runt_due_2   <= runt_due_1;
      closed_err_1 <= close_new_err;
      closed_err_2 <= closed_err_1 | (close_open_err & header_due_1);
      if (header_due_2) begin
        open_forwarded <= ~hdr_drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    hop_1 <= in_data[15:8];
    hop_2 <= hop_1;
  end

  // --------------------------------------------------------------------------
  // Header result
  // --------------------------------------------------------------------------

  logic [7:0] hop_limit;
  logic [7:0] hop_kept;

  assign hop_limit = lookup_entry[23:16];
  assign hop_kept  = (hop_2 < hop_limit) ? hop_2 : hop_limit;

  // A result lost to a table reset drops its packet rather than stall the FIFO
  assign hdr_valid  = header_due_2;
  assign hdr_drop   = ~lookup_valid | (lookup_entry[2:0] == 3'b000) | (hop_2 == 8'd0) | (hop_limit == 8'd0);
  assign hdr_mask   = lookup_entry[2:0];
  assign hdr_prio   = lookup_entry[5:4];
  assign hdr_new_id = lookup_entry[15:8];
  assign hdr_hop    = hop_kept - 8'd1;

  // --------------------------------------------------------------------------
  // Statistics events
  // --------------------------------------------------------------------------

  logic err_counted;

  assign err_counted = (header_due_2 & ~hdr_drop & (closed_err_2 | (close_open_err & ~header_due_1)))
                     | (close_open_err & ~header_due_1 & ~header_due_2 & open_forwarded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_rx_packet   <= 1'b0;
      stat_drop_packet <= 1'b0;
      stat_drop_flit   <= 1'b0;
      stat_err_packet  <= 1'b0;
    end else begin
      stat_rx_packet   <= header_due_2 & ~hdr_drop;
      stat_drop_packet <= (header_due_2 & hdr_drop) | runt_due_2;
      stat_drop_flit   <= wr_discard;
      stat_err_packet  <= err_counted;
    end
  end

endmodule
