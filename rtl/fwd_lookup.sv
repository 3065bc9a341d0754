// ----------------------------------------------------------------------------
// fwd_lookup.sv    Stream table, lookup and APB slots
// ----------------------------------------------------------------------------

module fwd_lookup
  import fwd_pkg::*;
(
  input  logic               clk,
  input  logic               core_srst_n,
  input  logic               xing_srst_n,

  // Lookup
  input  logic               lookup_req,
  input  logic [7:0]         lookup_id,
  output logic               lookup_valid,
  output logic [ENTRY_W-1:0] lookup_entry,

  // APB table access
  input  logic               apb_req,
  input  logic               apb_write,
  input  logic [7:0]         apb_index,
  input  logic [ENTRY_W-1:0] apb_wdata,
  output logic               apb_done,
  output logic [ENTRY_W-1:0] apb_rdata,
  output logic               apb_wait
);

endmodule
