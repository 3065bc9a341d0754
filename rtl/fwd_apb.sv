// ----------------------------------------------------------------------------
// fwd_apb.sv    APB slave, registers and core crossing
// ----------------------------------------------------------------------------

module fwd_apb
  import fwd_pkg::*;
(
  // APB domain
  input  logic                            pclk,
  input  logic                            apb_rst_n,
  input  logic                            xing_prst_n,
  input  logic                            psel,
  input  logic                            penable,
  input  logic                            pwrite,
  input  logic [11:0]                     paddr,
  input  logic [31:0]                     pwdata,
  output logic [31:0]                     prdata,
  output logic                            pready,
  output logic                            pslverr,

  // Core domain
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            xing_srst_n,

  output logic [PORTS-1:0]                enable,

  output logic [PORTS-1:0]                table_req,
  output logic                            table_write,
  output logic [7:0]                      table_index,
  output logic [ENTRY_W-1:0]              table_wdata,
  input  logic [PORTS-1:0]                table_done,
  input  logic [PORTS-1:0][ENTRY_W-1:0]   table_rdata,

  output logic [3:0]                      stat_sel,
  input  logic [31:0]                     stat_rdata,

  input  logic [PORTS-1:0][COUNT_W-1:0]   fifo_used
);

endmodule
