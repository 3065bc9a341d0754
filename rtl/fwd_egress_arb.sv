// ----------------------------------------------------------------------------
// fwd_egress_arb.sv    Egress arbiter, four classes, packet lock
// ----------------------------------------------------------------------------

module fwd_egress_arb
  import fwd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      req,
  input  logic [PORTS-1:0][1:0] req_prio,
  input  logic [PORTS-1:0]      release_lock,
  output logic [PORTS-1:0]      grant
);

endmodule
