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

endmodule
