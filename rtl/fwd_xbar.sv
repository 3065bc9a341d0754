// ----------------------------------------------------------------------------
// fwd_xbar.sv    Crossbar from FIFO capture to egress ports
// ----------------------------------------------------------------------------

module fwd_xbar
  import fwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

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

  // An egress port takes reads from one FIFO at a time and at most one read
  // in two cycles, so at most one capture register addresses it in any
  // cycle and an AND-OR select is enough.

  for (genvar d = 0; d < PORTS; d++) begin : g_egress

    logic [PORTS-1:0]  source;
    logic              any;
    logic              sop;
    logic              eop;
    logic [BCNT_W-1:0] bcnt;
    logic              err;
    logic              short_end;
    logic              abort;
    logic [7:0]        new_id;
    logic [7:0]        hop;
    logic [DATA_W-1:0] data;

    for (genvar i = 0; i < PORTS; i++) begin : g_source
      assign source[i] = cap_valid[i] & cap_dest[i][d];
    end

    always_comb begin
      any       = 1'b0;
      sop       = 1'b0;
      eop       = 1'b0;
      bcnt      = '0;
      err       = 1'b0;
      short_end = 1'b0;
      abort     = 1'b0;
      new_id    = '0;
      hop       = '0;
      data      = '0;
      for (int i = 0; i < PORTS; i++) begin
        any       = any | source[i];
        sop       = sop | (source[i] & cap_sop[i]);
        eop       = eop | (source[i] & cap_eop[i]);
        bcnt      = bcnt | ({BCNT_W{source[i]}} & cap_bcnt[i]);
        err       = err | (source[i] & cap_err[i]);
        short_end = short_end | (source[i] & cap_short[i]);
        abort     = abort | (source[i] & cap_abort[i]);
        new_id    = new_id | ({8{source[i]}} & cap_new_id[i]);
        hop       = hop | ({8{source[i]}} & cap_hop[i]);
        data      = data | ({DATA_W{source[i]}} & cap_data[i]);
      end
    end

    // Two sources for one egress port in one cycle would merge their flits
    always @(posedge clk) begin
      if (rst_n) begin
        assert ($countones(source) <= 1)
          else $error("crossbar: two FIFOs address egress port %0d", d);
      end
    end

    // Valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_valid[d] <= 1'b0;
      end else begin
        x_valid[d] <= any;
      end
    end

    // Flit and side fields
    logic flit_clk;

    fwd_clock_gate u_gate (
      .clk    (clk),
      .enable (any),
      .scan_en(scan_en),
      .gclk   (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      x_sop[d]    <= sop;
      x_eop[d]    <= eop;
      x_bcnt[d]   <= bcnt;
      x_err[d]    <= err;
      x_short[d]  <= short_end;
      x_abort[d]  <= abort;
      x_new_id[d] <= new_id;
      x_hop[d]    <= hop;
      x_data[d]   <= data;
    end

  end

endmodule
