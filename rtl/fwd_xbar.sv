// ----------------------------------------------------------------------------
// fwd_xbar.sv    Crossbar from FIFO capture to egress ports
// ----------------------------------------------------------------------------

module fwd_xbar
  import fwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Per ingress FIFO
  input  logic [PORTS-1:0]              cap_valid,
  input  logic [PORTS-1:0][PORTS-1:0]   cap_dest,
  input  logic [PORTS-1:0]              cap_sop,
  input  logic [PORTS-1:0]              cap_eop,
  input  logic [PORTS-1:0][BCNT_W-1:0]  cap_bcnt,
  input  logic [PORTS-1:0]              cap_err,
  input  logic [PORTS-1:0]              cap_short,
  input  logic [PORTS-1:0]              cap_abort,
  input  logic [PORTS-1:0][7:0]         cap_new_id,
  input  logic [PORTS-1:0][7:0]         cap_hop,
  input  logic [PORTS-1:0][DATA_W-1:0]  cap_data,

  // Per egress port
  output logic [PORTS-1:0]              x_valid,
  output logic [PORTS-1:0]              x_sop,
  output logic [PORTS-1:0]              x_eop,
  output logic [PORTS-1:0][BCNT_W-1:0]  x_bcnt,
  output logic [PORTS-1:0]              x_err,
  output logic [PORTS-1:0]              x_short,
  output logic [PORTS-1:0]              x_abort,
  output logic [PORTS-1:0][7:0]         x_new_id,
  output logic [PORTS-1:0][7:0]         x_hop,
  output logic [PORTS-1:0][DATA_W-1:0]  x_data
);

endmodule
