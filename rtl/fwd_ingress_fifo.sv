// ----------------------------------------------------------------------------
// fwd_ingress_fifo.sv    Ingress FIFO, descriptors, readers, credits
// ----------------------------------------------------------------------------

module fwd_ingress_fifo
  import fwd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Credit return to the sender
  input  logic                   enable,
  input  logic                   hold_credit,
  output logic                   rx_credit,

  // Pin valid: a flit enters the input register at this edge
  input  logic                   rx_valid,

  // Write, from the ingress input register
  input  logic                   wr_valid,
  input  logic                   wr_sop,
  input  logic                   wr_eop,
  input  logic [BCNT_W-1:0]      wr_bcnt,
  input  logic                   wr_err,
  input  logic                   wr_short,
  input  logic                   wr_abort,
  input  logic                   wr_discard,
  input  logic [DATA_W-1:0]      wr_data,

  // Header result
  input  logic                   hdr_valid,
  input  logic                   hdr_drop,
  input  logic [2:0]             hdr_mask,
  input  logic [1:0]             hdr_prio,
  input  logic [7:0]             hdr_new_id,
  input  logic [7:0]             hdr_hop,

  // Egress arbitration, one bit per egress port
  output logic [PORTS-1:0]       req,
  output logic [1:0]             req_prio,
  input  logic [PORTS-1:0]       grant,
  input  logic [PORTS-1:0]       space_ok,
  output logic [PORTS-1:0]       read_issue,
  output logic [PORTS-1:0]       release_lock,

  // Capture register beside the macros
  output logic                   cap_valid,
  output logic [PORTS-1:0]       cap_dest,
  output logic                   cap_sop,
  output logic                   cap_eop,
  output logic [BCNT_W-1:0]      cap_bcnt,
  output logic                   cap_err,
  output logic                   cap_short,
  output logic                   cap_abort,
  output logic [7:0]             cap_new_id,
  output logic [7:0]             cap_hop,
  output logic [DATA_W-1:0]      cap_data,

  // Entries used, for status
  output logic [COUNT_W-1:0]     used
);

endmodule
