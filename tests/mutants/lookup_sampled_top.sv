// ----------------------------------------------------------------------------
// lookup_sampled_top.sv    Ingress port and lookup against the lookup mutant
// ----------------------------------------------------------------------------

module lookup_sampled_top
  import fwd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               presetn,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               rx_valid,
  input  logic               rx_sop,
  input  logic               rx_eop,
  input  logic [BCNT_W-1:0]  rx_bcnt,
  input  logic               rx_err,
  input  logic [DATA_W-1:0]  rx_data,
  input  logic               apb_req,
  input  logic               apb_write,
  input  logic [7:0]         apb_index,
  input  logic [ENTRY_W-1:0] apb_wdata
);

  // --------------------------------------------------------------------------
  // Resets, as in mattole_fwd
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_srst_n;
  logic xing_srst_n;

  fwd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  fwd_sync u_core_srst (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_srst_n)
  );

  fwd_sync u_xing_srst (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n & presetn),
    .q    (xing_srst_n)
  );

  // --------------------------------------------------------------------------
  // Ingress port
  // --------------------------------------------------------------------------

  logic               lookup_req;
  logic [7:0]         lookup_id;
  logic               lookup_valid;
  logic [ENTRY_W-1:0] lookup_entry;
  logic               wr_valid;
  logic               wr_sop;
  logic               wr_eop;
  logic [BCNT_W-1:0]  wr_bcnt;
  logic               wr_err;
  logic               wr_short;
  logic               wr_abort;
  logic               wr_discard;
  logic [DATA_W-1:0]  wr_data;
  logic               hdr_valid;
  logic               hdr_drop;
  logic [2:0]         hdr_mask;
  logic [1:0]         hdr_prio;
  logic [7:0]         hdr_new_id;
  logic [7:0]         hdr_hop;
  logic               stat_rx_packet;
  logic               stat_drop_packet;
  logic               stat_drop_flit;
  logic               stat_err_packet;

  fwd_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rx_valid        (rx_valid),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_bcnt         (rx_bcnt),
    .rx_err          (rx_err),
    .rx_data         (rx_data),
    .lookup_req      (lookup_req),
    .lookup_id       (lookup_id),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .wr_valid        (wr_valid),
    .wr_sop          (wr_sop),
    .wr_eop          (wr_eop),
    .wr_bcnt         (wr_bcnt),
    .wr_err          (wr_err),
    .wr_short        (wr_short),
    .wr_abort        (wr_abort),
    .wr_discard      (wr_discard),
    .wr_data         (wr_data),
    .hdr_valid       (hdr_valid),
    .hdr_drop        (hdr_drop),
    .hdr_mask        (hdr_mask),
    .hdr_prio        (hdr_prio),
    .hdr_new_id      (hdr_new_id),
    .hdr_hop         (hdr_hop),
    .stat_rx_packet  (stat_rx_packet),
    .stat_drop_packet(stat_drop_packet),
    .stat_drop_flit  (stat_drop_flit),
    .stat_err_packet (stat_err_packet)
  );

  // --------------------------------------------------------------------------
  // Original and mutant lookup
  // --------------------------------------------------------------------------

  logic               apb_done       [2];
  logic [ENTRY_W-1:0] apb_rdata      [2];
  logic               apb_wait       [2];
  logic               mutant_valid;
  logic [ENTRY_W-1:0] mutant_entry;

  fwd_lookup u_original (
    .clk         (clk),
    .core_srst_n (core_srst_n),
    .xing_srst_n (xing_srst_n),
    .scan_en     (scan_en),
    .lookup_req  (lookup_req),
    .lookup_id   (lookup_id),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .apb_req     (apb_req),
    .apb_write   (apb_write),
    .apb_index   (apb_index),
    .apb_wdata   (apb_wdata),
    .apb_done    (apb_done[0]),
    .apb_rdata   (apb_rdata[0]),
    .apb_wait    (apb_wait[0])
  );

  fwd_lookup_mutant u_mutant (
    .clk         (clk),
    .core_srst_n (core_srst_n),
    .xing_srst_n (xing_srst_n),
    .scan_en     (scan_en),
    .lookup_req  (lookup_req),
    .lookup_id   (lookup_id),
    .lookup_valid(mutant_valid),
    .lookup_entry(mutant_entry),
    .apb_req     (apb_req),
    .apb_write   (apb_write),
    .apb_index   (apb_index),
    .apb_wdata   (apb_wdata),
    .apb_done    (apb_done[1]),
    .apb_rdata   (apb_rdata[1]),
    .apb_wait    (apb_wait[1])
  );

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

  // rst_n is held low over the first four clk edges
  logic [2:0] edges = 3'd0;
  logic       powered;

  always_ff @(posedge clk) begin
    if (!powered) begin
      edges <= edges + 3'd1;
    end
  end

  assign powered = edges == 3'd4;

  always_comb begin
    if (!powered) begin
      assume (!rst_n);
    end
`ifdef SCAN_MODE
    assume (test_mode);
`else
    assume (!test_mode);
`endif

    // No shift in any task
    assume (!scan_en);
  end

  // --------------------------------------------------------------------------
  // Equality
  // --------------------------------------------------------------------------

  // The mutant changes lookup_valid alone, and the ingress reads it only
  // through hdr_drop, which the ingress and the FIFO take with hdr_valid
  // alone. The original drives the ingress, so the first cycle in which the
  // mutant would behave otherwise fails this check.
  always_comb begin
    if (powered) begin
      assert (!hdr_valid || lookup_valid == mutant_valid);
      cover (hdr_valid && !hdr_drop);
      cover (!core_rst_n && core_srst_n);
      cover (!hdr_valid && lookup_valid != mutant_valid);
    end
  end

endmodule
