// ----------------------------------------------------------------------------
// fwd_egress_buf.sv    Egress flop buffer, credits, output register
// ----------------------------------------------------------------------------

module fwd_egress_buf
  import fwd_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // From the rewriter
  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [BCNT_W-1:0] in_bcnt,
  input  logic              in_err,
  input  logic [DATA_W-1:0] in_data,

  // Read admission for the FIFOs
  input  logic              read_issue,
  output logic              space_ok,

  // Link pins
  output logic              tx_valid,
  output logic              tx_sop,
  output logic              tx_eop,
  output logic [BCNT_W-1:0] tx_bcnt,
  output logic              tx_err,
  output logic [DATA_W-1:0] tx_data,
  input  logic              tx_credit,

  output logic              stat_tx_packet
);

endmodule
