// ----------------------------------------------------------------------------
// fwd_stats.sv    Per-port packet, drop and error counters
// ----------------------------------------------------------------------------

module fwd_stats
  import fwd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [PORTS-1:0] rx_packet,
  input  logic [PORTS-1:0] drop_packet,
  input  logic [PORTS-1:0] drop_flit,
  input  logic [PORTS-1:0] err_packet,
  input  logic [PORTS-1:0] tx_packet,

  // Counter number: group * 3 + port, groups rx, drop, drop_flit, err, tx
  input  logic [3:0]       sel,
  output logic [31:0]      rdata
);

endmodule
