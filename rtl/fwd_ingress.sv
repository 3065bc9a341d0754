// ----------------------------------------------------------------------------
// fwd_ingress.sv    Ingress front: framing, CRC check, lookup request
// ----------------------------------------------------------------------------

module fwd_ingress
  import fwd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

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
  output logic              stat_err_packet
);

endmodule
