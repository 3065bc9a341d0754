// ----------------------------------------------------------------------------
// mattole_fwd.sv    Stream forwarding switch, top level
// ----------------------------------------------------------------------------

module mattole_fwd
  import fwd_pkg::*;
#(
  parameter int EGRESS_DEPTH = 2
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // Ingress up_rx
  input  logic         up_rx_valid,
  input  logic         up_rx_sop,
  input  logic         up_rx_eop,
  input  logic [4:0]   up_rx_bcnt,
  input  logic         up_rx_err,
  input  logic [127:0] up_rx_data,
  output logic         up_rx_credit,

  // Ingress loc_rx
  input  logic         loc_rx_valid,
  input  logic         loc_rx_sop,
  input  logic         loc_rx_eop,
  input  logic [4:0]   loc_rx_bcnt,
  input  logic         loc_rx_err,
  input  logic [127:0] loc_rx_data,
  output logic         loc_rx_credit,

  // Ingress byp_rx
  input  logic         byp_rx_valid,
  input  logic         byp_rx_sop,
  input  logic         byp_rx_eop,
  input  logic [4:0]   byp_rx_bcnt,
  input  logic         byp_rx_err,
  input  logic [127:0] byp_rx_data,
  output logic         byp_rx_credit,

  // Egress dn_tx
  output logic         dn_tx_valid,
  output logic         dn_tx_sop,
  output logic         dn_tx_eop,
  output logic [4:0]   dn_tx_bcnt,
  output logic         dn_tx_err,
  output logic [127:0] dn_tx_data,
  input  logic         dn_tx_credit,

  // Egress loc_tx
  output logic         loc_tx_valid,
  output logic         loc_tx_sop,
  output logic         loc_tx_eop,
  output logic [4:0]   loc_tx_bcnt,
  output logic         loc_tx_err,
  output logic [127:0] loc_tx_data,
  input  logic         loc_tx_credit,

  // Egress byp_tx
  output logic         byp_tx_valid,
  output logic         byp_tx_sop,
  output logic         byp_tx_eop,
  output logic [4:0]   byp_tx_bcnt,
  output logic         byp_tx_err,
  output logic [127:0] byp_tx_data,
  input  logic         byp_tx_credit
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_srst_n;
  logic xing_srst_n;
  logic apb_rst_n;
  logic xing_prst_n;
  logic core_running;
  logic both_rst_n;

  assign both_rst_n = rst_n & presetn;

  fwd_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // The table inputs and the core half of the crossing are reset
  // synchronously, so that a reset asserted at any time cannot disturb a
  // table access.
  fwd_sync u_core_srst (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_srst_n)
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

  // The APB slave's own registers outlive a core reset, so they learn of it
  // as data, from rst_n sampled in pclk
  fwd_sync u_core_seen (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (rst_n),
    .q    (core_running)
  );

  // --------------------------------------------------------------------------
  // Pin arrays
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]              rx_valid;
  logic [PORTS-1:0]              rx_sop;
  logic [PORTS-1:0]              rx_eop;
  logic [PORTS-1:0][BCNT_W-1:0]  rx_bcnt;
  logic [PORTS-1:0]              rx_err;
  logic [PORTS-1:0][DATA_W-1:0]  rx_data;
  logic [PORTS-1:0]              rx_credit;

  logic [PORTS-1:0]              tx_valid;
  logic [PORTS-1:0]              tx_sop;
  logic [PORTS-1:0]              tx_eop;
  logic [PORTS-1:0][BCNT_W-1:0]  tx_bcnt;
  logic [PORTS-1:0]              tx_err;
  logic [PORTS-1:0][DATA_W-1:0]  tx_data;
  logic [PORTS-1:0]              tx_credit;

  assign rx_valid[0] = up_rx_valid;
  assign rx_sop[0]   = up_rx_sop;
  assign rx_eop[0]   = up_rx_eop;
  assign rx_bcnt[0]  = up_rx_bcnt;
  assign rx_err[0]   = up_rx_err;
  assign rx_data[0]  = up_rx_data;
  assign up_rx_credit = rx_credit[0];

  assign rx_valid[1] = loc_rx_valid;
  assign rx_sop[1]   = loc_rx_sop;
  assign rx_eop[1]   = loc_rx_eop;
  assign rx_bcnt[1]  = loc_rx_bcnt;
  assign rx_err[1]   = loc_rx_err;
  assign rx_data[1]  = loc_rx_data;
  assign loc_rx_credit = rx_credit[1];

  assign rx_valid[2] = byp_rx_valid;
  assign rx_sop[2]   = byp_rx_sop;
  assign rx_eop[2]   = byp_rx_eop;
  assign rx_bcnt[2]  = byp_rx_bcnt;
  assign rx_err[2]   = byp_rx_err;
  assign rx_data[2]  = byp_rx_data;
  assign byp_rx_credit = rx_credit[2];

  assign dn_tx_valid = tx_valid[0];
  assign dn_tx_sop   = tx_sop[0];
  assign dn_tx_eop   = tx_eop[0];
  assign dn_tx_bcnt  = tx_bcnt[0];
  assign dn_tx_err   = tx_err[0];
  assign dn_tx_data  = tx_data[0];
  assign tx_credit[0] = dn_tx_credit;

  assign loc_tx_valid = tx_valid[1];
  assign loc_tx_sop   = tx_sop[1];
  assign loc_tx_eop   = tx_eop[1];
  assign loc_tx_bcnt  = tx_bcnt[1];
  assign loc_tx_err   = tx_err[1];
  assign loc_tx_data  = tx_data[1];
  assign tx_credit[1] = loc_tx_credit;

  assign byp_tx_valid = tx_valid[2];
  assign byp_tx_sop   = tx_sop[2];
  assign byp_tx_eop   = tx_eop[2];
  assign byp_tx_bcnt  = tx_bcnt[2];
  assign byp_tx_err   = tx_err[2];
  assign byp_tx_data  = tx_data[2];
  assign tx_credit[2] = byp_tx_credit;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Registers and APB crossing
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                enable;
  logic [7:0]                      timeout;
  logic [PORTS-1:0]                table_req;
  logic                            table_write;
  logic [7:0]                      table_index;
  logic [ENTRY_W-1:0]              table_wdata;
  logic [PORTS-1:0]                table_done;
  logic [PORTS-1:0][ENTRY_W-1:0]   table_rdata;
  logic [PORTS-1:0]                table_wait;
  logic [3:0]                      stat_sel;
  logic [31:0]                     stat_rdata;
  logic [PORTS-1:0][COUNT_W-1:0]   fifo_used;

  fwd_apb u_apb (
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .xing_prst_n(xing_prst_n),
    .core_running(core_running),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .xing_srst_n(xing_srst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .timeout    (timeout),
    .table_req  (table_req),
    .table_write(table_write),
    .table_index(table_index),
    .table_wdata(table_wdata),
    .table_done (table_done),
    .table_rdata(table_rdata),
    .stat_sel   (stat_sel),
    .stat_rdata (stat_rdata),
    .fifo_used  (fifo_used)
  );

  // --------------------------------------------------------------------------
  // Ingress ports
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                lookup_req;
  logic [PORTS-1:0][7:0]           lookup_id;
  logic [PORTS-1:0]                lookup_valid;
  logic [PORTS-1:0][ENTRY_W-1:0]   lookup_entry;

  logic [PORTS-1:0]                wr_valid;
  logic [PORTS-1:0]                wr_sop;
  logic [PORTS-1:0]                wr_eop;
  logic [PORTS-1:0][BCNT_W-1:0]    wr_bcnt;
  logic [PORTS-1:0]                wr_err;
  logic [PORTS-1:0]                wr_short;
  logic [PORTS-1:0]                wr_abort;
  logic [PORTS-1:0]                wr_discard;
  logic [PORTS-1:0][DATA_W-1:0]    wr_data;

  logic [PORTS-1:0]                hdr_valid;
  logic [PORTS-1:0]                hdr_drop;
  logic [PORTS-1:0][2:0]           hdr_mask;
  logic [PORTS-1:0][1:0]           hdr_prio;
  logic [PORTS-1:0][7:0]           hdr_new_id;
  logic [PORTS-1:0][7:0]           hdr_hop;

  logic [PORTS-1:0]                stat_rx_packet;
  logic [PORTS-1:0]                stat_drop_packet;
  logic [PORTS-1:0]                stat_drop_flit;
  logic [PORTS-1:0]                stat_err_packet;

  logic [PORTS-1:0]                timeout_close;
  logic [PORTS-1:0]                frame_valid;
  logic [PORTS-1:0]                frame_open;
  logic [PORTS-1:0]                open_forwarded;
  logic [PORTS-1:0]                credit_held;

  // Indexed [ingress][egress]
  logic [PORTS-1:0][PORTS-1:0]     req;
  logic [PORTS-1:0][1:0]           req_prio;
  logic [PORTS-1:0][PORTS-1:0]     grant;
  logic [PORTS-1:0][PORTS-1:0]     read_issue;
  logic [PORTS-1:0][PORTS-1:0]     release_lock;
  logic [PORTS-1:0]                space_ok;

  logic [PORTS-1:0]                cap_valid;
  logic [PORTS-1:0][PORTS-1:0]     cap_dest;
  logic [PORTS-1:0]                cap_sop;
  logic [PORTS-1:0]                cap_eop;
  logic [PORTS-1:0][BCNT_W-1:0]    cap_bcnt;
  logic [PORTS-1:0]                cap_err;
  logic [PORTS-1:0]                cap_short;
  logic [PORTS-1:0]                cap_abort;
  logic [PORTS-1:0][7:0]           cap_new_id;
  logic [PORTS-1:0][7:0]           cap_hop;
  logic [PORTS-1:0][DATA_W-1:0]    cap_data;

  for (genvar i = 0; i < PORTS; i++) begin : g_ingress

    fwd_ingress u_ingress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .rx_valid        (rx_valid[i]),
      .rx_sop          (rx_sop[i]),
      .rx_eop          (rx_eop[i]),
      .rx_bcnt         (rx_bcnt[i]),
      .rx_err          (rx_err[i]),
      .rx_data         (rx_data[i]),
      .lookup_req      (lookup_req[i]),
      .lookup_id       (lookup_id[i]),
      .lookup_valid    (lookup_valid[i]),
      .lookup_entry    (lookup_entry[i]),
      .timeout_close   (timeout_close[i]),
      .wr_valid        (wr_valid[i]),
      .wr_sop          (wr_sop[i]),
      .wr_eop          (wr_eop[i]),
      .wr_bcnt         (wr_bcnt[i]),
      .wr_err          (wr_err[i]),
      .wr_short        (wr_short[i]),
      .wr_abort        (wr_abort[i]),
      .wr_discard      (wr_discard[i]),
      .wr_data         (wr_data[i]),
      .hdr_valid       (hdr_valid[i]),
      .hdr_drop        (hdr_drop[i]),
      .hdr_mask        (hdr_mask[i]),
      .hdr_prio        (hdr_prio[i]),
      .hdr_new_id      (hdr_new_id[i]),
      .hdr_hop         (hdr_hop[i]),
      .stat_rx_packet  (stat_rx_packet[i]),
      .stat_drop_packet(stat_drop_packet[i]),
      .stat_drop_flit  (stat_drop_flit[i]),
      .stat_err_packet (stat_err_packet[i]),
      .frame_valid     (frame_valid[i]),
      .frame_open      (frame_open[i]),
      .open_forwarded  (open_forwarded[i])
    );

    fwd_lookup u_lookup (
      .clk         (clk),
      .core_srst_n (core_srst_n),
      .xing_srst_n (xing_srst_n),
      .scan_en     (scan_en),
      .lookup_req  (lookup_req[i]),
      .lookup_id   (lookup_id[i]),
      .lookup_valid(lookup_valid[i]),
      .lookup_entry(lookup_entry[i]),
      .apb_req     (table_req[i]),
      .apb_write   (table_write),
      .apb_index   (table_index),
      .apb_wdata   (table_wdata),
      .apb_done    (table_done[i]),
      .apb_rdata   (table_rdata[i]),
      .apb_wait    (table_wait[i])
    );

    fwd_ingress_fifo u_fifo (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .enable       (enable[i]),
      .hold_credit  (table_wait[i]),
      .rx_credit    (rx_credit[i]),
      .rx_valid     (rx_valid[i]),
      .timeout_close(timeout_close[i]),
      .wr_valid     (wr_valid[i]),
      .wr_sop       (wr_sop[i]),
      .wr_eop       (wr_eop[i]),
      .wr_bcnt      (wr_bcnt[i]),
      .wr_err       (wr_err[i]),
      .wr_short     (wr_short[i]),
      .wr_abort     (wr_abort[i]),
      .wr_discard   (wr_discard[i]),
      .wr_data      (wr_data[i]),
      .hdr_valid    (hdr_valid[i]),
      .hdr_drop     (hdr_drop[i]),
      .hdr_mask     (hdr_mask[i]),
      .hdr_prio     (hdr_prio[i]),
      .hdr_new_id   (hdr_new_id[i]),
      .hdr_hop      (hdr_hop[i]),
      .req          (req[i]),
      .req_prio     (req_prio[i]),
      .grant        (grant[i]),
      .space_ok     (space_ok),
      .read_issue   (read_issue[i]),
      .release_lock (release_lock[i]),
      .cap_valid    (cap_valid[i]),
      .cap_dest     (cap_dest[i]),
      .cap_sop      (cap_sop[i]),
      .cap_eop      (cap_eop[i]),
      .cap_bcnt     (cap_bcnt[i]),
      .cap_err      (cap_err[i]),
      .cap_short    (cap_short[i]),
      .cap_abort    (cap_abort[i]),
      .cap_new_id   (cap_new_id[i]),
      .cap_hop      (cap_hop[i]),
      .cap_data     (cap_data[i]),
      .used         (fifo_used[i]),
      .credit_held  (credit_held[i])
    );

  end

  // --------------------------------------------------------------------------
  // Packet time-out
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                timeout_err;

  fwd_timeout u_timeout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .timeout       (timeout),
    .enable        (enable),
    .frame_valid   (frame_valid),
    .frame_open    (frame_open),
    .credit_held   (credit_held),
    .open_forwarded(open_forwarded),
    .close         (timeout_close),
    .err_event     (timeout_err)
  );

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                x_valid;
  logic [PORTS-1:0]                x_sop;
  logic [PORTS-1:0]                x_eop;
  logic [PORTS-1:0][BCNT_W-1:0]    x_bcnt;
  logic [PORTS-1:0]                x_err;
  logic [PORTS-1:0]                x_short;
  logic [PORTS-1:0]                x_abort;
  logic [PORTS-1:0][7:0]           x_new_id;
  logic [PORTS-1:0][7:0]           x_hop;
  logic [PORTS-1:0][DATA_W-1:0]    x_data;

  fwd_xbar u_xbar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cap_valid (cap_valid),
    .cap_dest  (cap_dest),
    .cap_sop   (cap_sop),
    .cap_eop   (cap_eop),
    .cap_bcnt  (cap_bcnt),
    .cap_err   (cap_err),
    .cap_short (cap_short),
    .cap_abort (cap_abort),
    .cap_new_id(cap_new_id),
    .cap_hop   (cap_hop),
    .cap_data  (cap_data),
    .x_valid   (x_valid),
    .x_sop     (x_sop),
    .x_eop     (x_eop),
    .x_bcnt    (x_bcnt),
    .x_err     (x_err),
    .x_short   (x_short),
    .x_abort   (x_abort),
    .x_new_id  (x_new_id),
    .x_hop     (x_hop),
    .x_data    (x_data)
  );

  // --------------------------------------------------------------------------
  // Egress ports
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                out_valid;
  logic [PORTS-1:0]                out_sop;
  logic [PORTS-1:0]                out_eop;
  logic [PORTS-1:0][BCNT_W-1:0]    out_bcnt;
  logic [PORTS-1:0]                out_err;
  logic [PORTS-1:0][DATA_W-1:0]    out_data;
  logic [PORTS-1:0]                stat_tx_packet;

  for (genvar d = 0; d < PORTS; d++) begin : g_egress

    logic [PORTS-1:0]      arb_req;
    logic [PORTS-1:0]      arb_release;
    logic [PORTS-1:0]      arb_grant;
    logic [PORTS-1:0]      issued;

    for (genvar i = 0; i < PORTS; i++) begin : g_source
      assign arb_req[i]     = req[i][d];
      assign arb_release[i] = release_lock[i][d];
      assign issued[i]      = read_issue[i][d];
      assign grant[i][d]    = arb_grant[i];
    end

    fwd_egress_arb u_arb (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .req         (arb_req),
      .req_prio    (req_prio),
      .release_lock(arb_release),
      .grant       (arb_grant)
    );

    fwd_rewriter u_rewriter (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .in_valid (x_valid[d]),
      .in_sop   (x_sop[d]),
      .in_eop   (x_eop[d]),
      .in_bcnt  (x_bcnt[d]),
      .in_err   (x_err[d]),
      .in_short (x_short[d]),
      .in_abort (x_abort[d]),
      .in_new_id(x_new_id[d]),
      .in_hop   (x_hop[d]),
      .in_data  (x_data[d]),
      .out_valid(out_valid[d]),
      .out_sop  (out_sop[d]),
      .out_eop  (out_eop[d]),
      .out_bcnt (out_bcnt[d]),
      .out_err  (out_err[d]),
      .out_data (out_data[d])
    );

    fwd_egress_buf #(
      .DEPTH(EGRESS_DEPTH)
    ) u_buf (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (out_valid[d]),
      .in_sop        (out_sop[d]),
      .in_eop        (out_eop[d]),
      .in_bcnt       (out_bcnt[d]),
      .in_err        (out_err[d]),
      .in_data       (out_data[d]),
      .read_issue    (|issued),
      .space_ok      (space_ok[d]),
      .tx_valid      (tx_valid[d]),
      .tx_sop        (tx_sop[d]),
      .tx_eop        (tx_eop[d]),
      .tx_bcnt       (tx_bcnt[d]),
      .tx_err        (tx_err[d]),
      .tx_data       (tx_data[d]),
      .tx_credit     (tx_credit[d]),
      .stat_tx_packet(stat_tx_packet[d])
    );

  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  fwd_stats u_stats (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rx_packet  (stat_rx_packet),
    .drop_packet(stat_drop_packet),
    .drop_flit  (stat_drop_flit),
    .err_packet (stat_err_packet),
    .tx_packet  (stat_tx_packet),
    .timeout_err(timeout_err),
    .sel        (stat_sel),
    .rdata      (stat_rdata)
  );

endmodule
