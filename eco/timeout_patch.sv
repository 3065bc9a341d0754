// ----------------------------------------------------------------------------
// timeout_patch.sv    Time-out logic added to the release 2.0 netlist
// ----------------------------------------------------------------------------

// Every port of this module is a net of the release 2.0 netlist or a new
// input of one of its registers. The ECO script joins them by name.
module timeout_patch
  import fwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // APB bridge, core half
  input  logic                          execute,
  input  logic [1:0]                    page,
  input  logic [7:0]                    table_index,
  input  logic [1:0]                    byte_offset,
  input  logic                          table_write,
  input  logic [15:8]                   table_wdata,
  input  logic [PORTS-1:0]              enable,
  input  logic [15:8]                   read_data_old,
  output logic [15:8]                   read_data_next,

  // Framing stage and credits of each ingress port
  input  logic [PORTS-1:0]              frame_valid,
  input  logic [PORTS-1:0]              frame_open,
  input  logic [PORTS-1:0]              open_forwarded,
  input  logic [PORTS-1:0][DESC_W:0]    outstanding,
  input  logic [PORTS-1:0][DESC_W-1:0]  desc_tail,

  // Framing register and descriptor close bits
  input  logic [PORTS-1:0]              packet_open_old,
  output logic [PORTS-1:0]              packet_open_next,
  input  logic [PORTS-1:0][DESC_COUNT-1:0] desc_closed_old,
  output logic [PORTS-1:0][DESC_COUNT-1:0] desc_closed_next,
  input  logic [PORTS-1:0][DESC_COUNT-1:0] desc_abort_old,
  output logic [PORTS-1:0][DESC_COUNT-1:0] desc_abort_next,

  // ERR_PACKETS counter enables
  input  logic [PORTS-1:0]              err_packet,
  output logic [PORTS-1:0]              err_enable
);

  // --------------------------------------------------------------------------
  // TIMEOUT field of CTRL
  // --------------------------------------------------------------------------

  logic       ctrl_access;
  logic [7:0] timeout;

  assign ctrl_access = execute & (page == 2'd3) & (table_index == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= '0;
    end else if (ctrl_access & table_write & (byte_offset == 2'd0)) begin
      timeout <= table_wdata;
    end
  end

  assign read_data_next = read_data_old | ({8{ctrl_access}} & timeout);

  // --------------------------------------------------------------------------
  // Time-out unit
  // --------------------------------------------------------------------------

  logic [PORTS-1:0] credit_held;
  logic [PORTS-1:0] close;
  logic [PORTS-1:0] err_event;

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    assign credit_held[p] = |outstanding[p];
  end

  fwd_timeout u_timeout (
    .clk           (clk),
    .rst_n         (rst_n),
    .timeout       (timeout),
    .enable        (enable),
    .frame_valid   (frame_valid),
    .frame_open    (frame_open),
    .credit_held   (credit_held),
    .open_forwarded(open_forwarded),
    .close         (close),
    .err_event     (err_event)
  );

  // --------------------------------------------------------------------------
  // Joins
  // --------------------------------------------------------------------------

  // A close is taken only with no flit at the framing stage, so the framing
  // register and the descriptors hold their value in that cycle and the new
  // term only clears or sets them.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign packet_open_next[p] = packet_open_old[p] & ~close[p];

    for (genvar n = 0; n < DESC_COUNT; n++) begin : g_desc
      logic cut;

      assign cut = close[p] & (desc_tail[p] == DESC_W'(n + 1));

      assign desc_closed_next[p][n] = desc_closed_old[p][n] | cut;
      assign desc_abort_next[p][n]  = desc_abort_old[p][n] | cut;
    end

    assign err_enable[p] = err_packet[p] | err_event[p];
  end

endmodule
