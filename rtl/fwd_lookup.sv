// ----------------------------------------------------------------------------
// fwd_lookup.sv    Stream table, lookup and APB slots
// ----------------------------------------------------------------------------

module fwd_lookup
  import fwd_pkg::*;
(
  input  logic               clk,
  input  logic               core_srst_n,
  input  logic               xing_srst_n,
  input  logic               scan_en,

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

  // --------------------------------------------------------------------------
  // Slot selection
  // --------------------------------------------------------------------------

  logic apb_pending;
  logic apb_slot;

  assign apb_slot = xing_srst_n & (apb_req | apb_pending) & ~lookup_req;

  always_ff @(posedge clk) begin
    apb_pending <= xing_srst_n & (apb_req | apb_pending) & lookup_req;
  end

  assign apb_wait = apb_pending;

  // --------------------------------------------------------------------------
  // Table input registers
  // --------------------------------------------------------------------------

  // Every register here is reset synchronously, and the table inputs are
  // loaded only from the pins and from other registers of this kind, so a
  // reset asserted at any time cannot cut a table access short.

  logic               table_enable;
  logic               table_write;
  logic [7:0]         table_addr;
  logic [ENTRY_W-1:0] table_wdata;
  logic [ENTRY_W-1:0] table_rdata;

  always_ff @(posedge clk) begin
    table_enable <= core_srst_n & (lookup_req | apb_slot);
    table_write  <= core_srst_n & apb_slot & apb_write;
    table_addr   <= lookup_req ? lookup_id : apb_index;
  end

  // Write data is held for the whole APB access, so it may load on the
  // registered request rather than on the slot, whose cone starts at the
  // link pins.
  logic wdata_clk;

  fwd_clock_gate u_wdata_gate (
    .clk    (clk),
    .enable (apb_req | apb_pending),
    .scan_en(scan_en),
    .gclk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    table_wdata <= apb_wdata;
  end

  fwd_sram_256x32 u_table (
    .clk   (clk),
    .enable(table_enable),
    .write (table_write),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  logic lookup_issued;
  logic lookup_sampled;
  logic read_issued;
  logic read_sampled;
  logic read_done;

  always_ff @(posedge clk) begin
    lookup_issued  <= core_srst_n & lookup_req;
    lookup_sampled <= core_srst_n & lookup_issued;
    lookup_valid   <= core_srst_n & lookup_sampled;
    read_issued    <= xing_srst_n & apb_slot & ~apb_write;
    read_sampled   <= xing_srst_n & read_issued;
    read_done      <= xing_srst_n & read_sampled;
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // Loaded every cycle with nothing in front of it, as the read path from the
  // macro leaves no room for a select.
  logic [ENTRY_W-1:0] table_result;

  always_ff @(posedge clk) begin
    table_result <= table_rdata;
  end

  assign lookup_entry = table_result;
  assign apb_rdata    = table_result;

  // A write is done once it reaches the macro, a read once its data is held
  assign apb_done = table_write | read_done;

endmodule
