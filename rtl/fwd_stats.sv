// ----------------------------------------------------------------------------
// fwd_stats.sv    Per-port packet, drop and error counters
// ----------------------------------------------------------------------------

module fwd_stats
  import fwd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [PORTS-1:0] rx_packet,
  input  logic [PORTS-1:0] drop_packet,
  input  logic [PORTS-1:0] drop_flit,
  input  logic [PORTS-1:0] err_packet,
  input  logic [PORTS-1:0] tx_packet,

  // Time-out of a forwarded packet, an ERR_PACKETS event of its own
  input  logic [PORTS-1:0] timeout_err,

  // Counter number: group * 3 + port, groups rx, drop, drop_flit, err, tx
  input  logic [3:0]       sel,
  output logic [31:0]      rdata
);

  localparam int GROUPS   = 5;
  localparam int COUNTERS = GROUPS * PORTS;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] count;
  logic [15:0][31:0]         readable;

  assign count_event = {tx_packet, err_packet | timeout_err, drop_flit, drop_packet, rx_packet};

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Each counter is clocked only on its event
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    fwd_clock_gate u_gate (
      .clk    (clk),
      .enable (count_event[n]),
      .scan_en(scan_en),
      .gclk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[n] = value;
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  // Select 15 reads zero
  assign readable = {32'd0, count};
  assign rdata    = readable[sel];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The OR counts one, so the two ERR_PACKETS events must never meet
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((err_packet & timeout_err) == '0)
        else $error("statistics: CRC and time-out error events of one port in one cycle");
    end
  end

endmodule
