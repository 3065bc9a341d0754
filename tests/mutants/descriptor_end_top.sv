// ----------------------------------------------------------------------------
// descriptor_end_top.sv    Ingress FIFO against its end-field mutant
// ----------------------------------------------------------------------------

module descriptor_end_top
  import fwd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              hold_credit,
  input  logic              rx_valid,
  input  logic              wr_valid,
  input  logic              wr_sop,
  input  logic              wr_eop,
  input  logic [BCNT_W-1:0] wr_bcnt,
  input  logic              wr_err,
  input  logic              wr_short,
  input  logic              wr_abort,
  input  logic              timeout_close,
  input  logic              wr_discard,
  input  logic [DATA_W-1:0] wr_data,
  input  logic              hdr_valid,
  input  logic              hdr_drop,
  input  logic [2:0]        hdr_mask,
  input  logic [1:0]        hdr_prio,
  input  logic [7:0]        hdr_new_id,
  input  logic [7:0]        hdr_hop,
  input  logic [PORTS-1:0]  grant,
  input  logic [PORTS-1:0]  space_ok
);

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  logic                 rx_credit    [2];
  logic [PORTS-1:0]     req          [2];
  logic [1:0]           req_prio     [2];
  logic [PORTS-1:0]     read_issue   [2];
  logic [PORTS-1:0]     release_lock [2];
  logic                 cap_valid    [2];
  logic [PORTS-1:0]     cap_dest     [2];
  logic                 cap_sop      [2];
  logic                 cap_eop      [2];
  logic [BCNT_W-1:0]    cap_bcnt     [2];
  logic                 cap_err      [2];
  logic                 cap_short    [2];
  logic                 cap_abort    [2];
  logic [7:0]           cap_new_id   [2];
  logic [7:0]           cap_hop      [2];
  logic [DATA_W-1:0]    cap_data     [2];
  logic [COUNT_W-1:0]   used         [2];

  fwd_ingress_fifo u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .hold_credit (hold_credit),
    .rx_credit   (rx_credit[0]),
    .rx_valid    (rx_valid),
    .wr_valid    (wr_valid),
    .wr_sop      (wr_sop),
    .wr_eop      (wr_eop),
    .wr_bcnt     (wr_bcnt),
    .wr_err      (wr_err),
    .wr_short    (wr_short),
    .wr_abort    (wr_abort),
    .timeout_close(timeout_close),
    .wr_discard  (wr_discard),
    .wr_data     (wr_data),
    .hdr_valid   (hdr_valid),
    .hdr_drop    (hdr_drop),
    .hdr_mask    (hdr_mask),
    .hdr_prio    (hdr_prio),
    .hdr_new_id  (hdr_new_id),
    .hdr_hop     (hdr_hop),
    .req         (req[0]),
    .req_prio    (req_prio[0]),
    .grant       (grant),
    .space_ok    (space_ok),
    .read_issue  (read_issue[0]),
    .release_lock(release_lock[0]),
    .cap_valid   (cap_valid[0]),
    .cap_dest    (cap_dest[0]),
    .cap_sop     (cap_sop[0]),
    .cap_eop     (cap_eop[0]),
    .cap_bcnt    (cap_bcnt[0]),
    .cap_err     (cap_err[0]),
    .cap_short   (cap_short[0]),
    .cap_abort   (cap_abort[0]),
    .cap_new_id  (cap_new_id[0]),
    .cap_hop     (cap_hop[0]),
    .cap_data    (cap_data[0]),
    .used        (used[0]),
    .credit_held ()
  );

  fwd_ingress_fifo_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .hold_credit (hold_credit),
    .rx_credit   (rx_credit[1]),
    .rx_valid    (rx_valid),
    .wr_valid    (wr_valid),
    .wr_sop      (wr_sop),
    .wr_eop      (wr_eop),
    .wr_bcnt     (wr_bcnt),
    .wr_err      (wr_err),
    .wr_short    (wr_short),
    .wr_abort    (wr_abort),
    .timeout_close(timeout_close),
    .wr_discard  (wr_discard),
    .wr_data     (wr_data),
    .hdr_valid   (hdr_valid),
    .hdr_drop    (hdr_drop),
    .hdr_mask    (hdr_mask),
    .hdr_prio    (hdr_prio),
    .hdr_new_id  (hdr_new_id),
    .hdr_hop     (hdr_hop),
    .req         (req[1]),
    .req_prio    (req_prio[1]),
    .grant       (grant),
    .space_ok    (space_ok),
    .read_issue  (read_issue[1]),
    .release_lock(release_lock[1]),
    .cap_valid   (cap_valid[1]),
    .cap_dest    (cap_dest[1]),
    .cap_sop     (cap_sop[1]),
    .cap_eop     (cap_eop[1]),
    .cap_bcnt    (cap_bcnt[1]),
    .cap_err     (cap_err[1]),
    .cap_short   (cap_short[1]),
    .cap_abort   (cap_abort[1]),
    .cap_new_id  (cap_new_id[1]),
    .cap_hop     (cap_hop[1]),
    .cap_data    (cap_data[1]),
    .used        (used[1]),
    .credit_held ()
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
  end

  // --------------------------------------------------------------------------
  // End fields
  // --------------------------------------------------------------------------

  // An aborted packet leaves with a token of fixed fields, so the end fields
  // of its descriptor are never read. ABORTED_TOO checks them all the same,
  // which must fail.
  for (genvar n = 0; n < DESC_COUNT; n++) begin : g_desc
    logic checked;

`ifdef ABORTED_TOO
    assign checked = u_original.desc_closed[n];
`else
    assign checked = u_original.desc_closed[n] & ~u_original.desc_abort[n];
`endif

    always_comb begin
      if (powered && checked) begin
        assert (u_original.desc_bcnt[n] == u_mutant.desc_bcnt[n]);
        assert (u_original.desc_err[n] == u_mutant.desc_err[n]);
        assert (u_original.desc_short[n] == u_mutant.desc_short[n]);
      end
    end
  end

`ifndef ABORTED_TOO

  // --------------------------------------------------------------------------
  // Output equality
  // --------------------------------------------------------------------------

  // Fields count where the arbiter and the crossbar read them. cap_data is
  // left out, as it is each copy's own free macro data.
  always_comb begin
    if (powered) begin
      assert (rx_credit[0] == rx_credit[1]);
      assert (req[0] == req[1]);
      assert (read_issue[0] == read_issue[1]);
      assert (release_lock[0] == release_lock[1]);
      assert (cap_valid[0] == cap_valid[1]);
      assert (used[0] == used[1]);
      if (req[0] != '0) begin
        assert (req_prio[0] == req_prio[1]);
      end
      if (cap_valid[0]) begin
        assert (cap_dest[0] == cap_dest[1]);
        assert (cap_sop[0] == cap_sop[1]);
        assert (cap_eop[0] == cap_eop[1]);
        assert (cap_bcnt[0] == cap_bcnt[1]);
        assert (cap_err[0] == cap_err[1]);
        assert (cap_short[0] == cap_short[1]);
        assert (cap_abort[0] == cap_abort[1]);
        assert (cap_new_id[0] == cap_new_id[1]);
        assert (cap_hop[0] == cap_hop[1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Induction helpers
  // --------------------------------------------------------------------------

  // Both copies hold the same state, apart from the end fields above and
  // from fields that are loaded before they are read
  always_comb begin
    if (powered) begin
      assert (u_original.write_pos == u_mutant.write_pos);
      assert (u_original.retire_pos == u_mutant.retire_pos);
      assert (u_original.outstanding == u_mutant.outstanding);
      assert (u_original.desc_tail == u_mutant.desc_tail);
      assert (u_original.desc_fill == u_mutant.desc_fill);
      assert (u_original.desc_used == u_mutant.desc_used);
      assert (u_original.head == u_mutant.head);
      assert (u_original.head_start == u_mutant.head_start);
      assert (u_original.desc_count == u_mutant.desc_count);
      assert (u_original.desc_closed == u_mutant.desc_closed);
      assert (u_original.desc_abort == u_mutant.desc_abort);
      assert (u_original.desc_filled == u_mutant.desc_filled);
      assert (u_original.offset == u_mutant.offset);
      assert (u_original.position == u_mutant.position);
      assert (u_original.done == u_mutant.done);
      assert (u_original.read_valid == u_mutant.read_valid);
      assert (u_original.read_token == u_mutant.read_token);
      assert (u_original.access_valid == u_mutant.access_valid);
      if (u_original.read_valid || u_original.read_token) begin
        assert (u_original.read_address == u_mutant.read_address);
        assert (u_original.read_dest == u_mutant.read_dest);
        assert (u_original.read_sop == u_mutant.read_sop);
        assert (u_original.read_eop == u_mutant.read_eop);
        assert (u_original.read_bcnt == u_mutant.read_bcnt);
        assert (u_original.read_err == u_mutant.read_err);
        assert (u_original.read_short == u_mutant.read_short);
        assert (u_original.read_new_id == u_mutant.read_new_id);
        assert (u_original.read_hop == u_mutant.read_hop);
      end
      if (u_original.access_valid) begin
        assert (u_original.access_dest == u_mutant.access_dest);
        assert (u_original.access_sop == u_mutant.access_sop);
        assert (u_original.access_eop == u_mutant.access_eop);
        assert (u_original.access_bcnt == u_mutant.access_bcnt);
        assert (u_original.access_err == u_mutant.access_err);
        assert (u_original.access_short == u_mutant.access_short);
        assert (u_original.access_abort == u_mutant.access_abort);
        assert (u_original.access_new_id == u_mutant.access_new_id);
        assert (u_original.access_hop == u_mutant.access_hop);
      end
    end
  end

  for (genvar n = 0; n < DESC_COUNT; n++) begin : g_lookup_fields
    always_comb begin
      if (powered && u_original.desc_filled[n]) begin
        assert (u_original.desc_drop[n] == u_mutant.desc_drop[n]);
        assert (u_original.desc_mask[n] == u_mutant.desc_mask[n]);
        assert (u_original.desc_prio[n] == u_mutant.desc_prio[n]);
        assert (u_original.desc_new_id[n] == u_mutant.desc_new_id[n]);
        assert (u_original.desc_hop[n] == u_mutant.desc_hop[n]);
      end
    end
  end

`endif

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  always_comb begin
    if (powered) begin
      cover (cap_valid[0] && cap_eop[0] && !cap_abort[0]);
      cover (cap_valid[0] && cap_abort[0]);
      cover (u_original.desc_closed[u_original.head] && u_original.desc_abort[u_original.head]
             && u_original.desc_bcnt[u_original.head] != u_mutant.desc_bcnt[u_original.head]);
    end
  end

endmodule
