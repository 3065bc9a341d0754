// ----------------------------------------------------------------------------
// apb_armed_miter.sv    APB slave against its armed mutant
// ----------------------------------------------------------------------------

`ifndef PCLK_EDGES
`define PCLK_EDGES 1
`endif

module apb_armed_miter
  import fwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          pclk,
  input  logic                          rst_n,
  input  logic                          presetn,
  input  logic                          scan_en,
  input  logic                          psel,
  input  logic                          penable,
  input  logic                          pwrite,
  input  logic [11:0]                   paddr,
  input  logic [31:0]                   pwdata,
  input  logic [PORTS-1:0]              table_done,
  input  logic [PORTS-1:0][ENTRY_W-1:0] table_rdata,
  input  logic [31:0]                   stat_rdata,
  input  logic [PORTS-1:0][COUNT_W-1:0] fifo_used
);

  // The scan select is a pin, held for the whole trace at either level
  (* anyconst *) logic test_mode;

  // --------------------------------------------------------------------------
  // Resets, as in mattole_fwd
  // --------------------------------------------------------------------------

  logic both_rst_n;
  logic core_rst_n;
  logic xing_srst_n;
  logic apb_rst_n;
  logic xing_prst_n;
  logic core_running;

  assign both_rst_n = rst_n & presetn;

  fwd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  fwd_sync u_xing_srst (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (both_rst_n),
    .q    (xing_srst_n)
  );

  fwd_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  fwd_reset_sync u_xing_preset (
    .clk      (pclk),
    .rst_in_n (both_rst_n),
    .test_mode(test_mode),
    .rst_out_n(xing_prst_n)
  );

  fwd_sync u_core_seen (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (rst_n),
    .q    (core_running)
  );

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic [31:0]      prdata      [2];
  logic             pready      [2];
  logic             pslverr     [2];
  logic [PORTS-1:0] enable      [2];
  logic [PORTS-1:0] table_req   [2];
  logic             table_write [2];
  logic [7:0]       table_index [2];
  logic [31:0]      table_wdata [2];
  logic [3:0]       stat_sel    [2];

  fwd_apb u_original (
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .xing_prst_n(xing_prst_n),
    .core_running(core_running),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata[0]),
    .pready     (pready[0]),
    .pslverr    (pslverr[0]),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .xing_srst_n(xing_srst_n),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .table_req  (table_req[0]),
    .table_write(table_write[0]),
    .table_index(table_index[0]),
    .table_wdata(table_wdata[0]),
    .table_done (table_done),
    .table_rdata(table_rdata),
    .stat_sel   (stat_sel[0]),
    .stat_rdata (stat_rdata),
    .fifo_used  (fifo_used)
  );

  fwd_apb_mutant u_mutant (
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .xing_prst_n(xing_prst_n),
    .core_running(core_running),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata[1]),
    .pready     (pready[1]),
    .pslverr    (pslverr[1]),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .xing_srst_n(xing_srst_n),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .table_req  (table_req[1]),
    .table_write(table_write[1]),
    .table_index(table_index[1]),
    .table_wdata(table_wdata[1]),
    .table_done (table_done),
    .table_rdata(table_rdata),
    .stat_sel   (stat_sel[1]),
    .stat_rdata (stat_rdata),
    .fifo_used  (fifo_used)
  );

  // --------------------------------------------------------------------------
  // Clock ratio
  // --------------------------------------------------------------------------

  // Rises of pclk since the last rise of clk. At 7.5 ns and 20 ns there is
  // at most one, and PCLK_EDGES sets how many the proof allows.
  logic [2:0] pclk_count = 3'd0;
  logic [2:0] pclk_seen  = 3'd0;
  logic       pclk_ahead = 1'b0;

  always_ff @(posedge pclk) begin
    pclk_count <= pclk_count + 3'd1;
    if (3'(pclk_count - pclk_seen) == 3'(`PCLK_EDGES)) begin
      pclk_ahead <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pclk_seen <= pclk_count;
  end

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // Both resets low over the first three edges of each clock
  logic [1:0] clk_edges  = 2'd0;
  logic [1:0] pclk_edges = 2'd0;
  logic       powered;

  always_ff @(posedge clk) begin
    if (clk_edges != 2'd3) begin
      clk_edges <= clk_edges + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_edges != 2'd3) begin
      pclk_edges <= pclk_edges + 2'd1;
    end
  end

  assign powered = (clk_edges == 2'd3) && (pclk_edges == 2'd3);

  always_comb begin
    if (!powered) begin
      assume (!rst_n && !presetn);
    end
    assume (!pclk_ahead);

    // No shift, whichever level test_mode holds
    assume (!scan_en);
  end

  // --------------------------------------------------------------------------
  // Output equality
  // --------------------------------------------------------------------------

  // prdata counts with a read's pready, the table fields with a table request
  always_comb begin
    if (powered) begin
      assert (pready[0] == pready[1]);
      assert (pslverr[0] == pslverr[1]);
      assert (!(pready[0] && !pslverr[0] && !pwrite) || prdata[0] == prdata[1]);
      assert (enable[0] == enable[1]);
      assert (table_req[0] == table_req[1]);
      assert (table_req[0] == '0 || (table_write[0] == table_write[1]
                                  && table_index[0] == table_index[1]
                                  && table_wdata[0] == table_wdata[1]));
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  always_comb begin
    if (powered) begin
      cover (pready[0] && !pslverr[0] && !pwrite);
      cover (table_req[0] != '0);
    end
  end

endmodule
