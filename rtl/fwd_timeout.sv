// ----------------------------------------------------------------------------
// fwd_timeout.sv    Packet time-out of the ingress ports
// ----------------------------------------------------------------------------

module fwd_timeout
  import fwd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // CTRL fields
  input  logic [7:0]       timeout,
  input  logic [PORTS-1:0] enable,

  // Framing stage and credits of each ingress
  input  logic [PORTS-1:0] frame_valid,
  input  logic [PORTS-1:0] frame_open,
  input  logic [PORTS-1:0] credit_held,
  input  logic [PORTS-1:0] open_forwarded,

  // Close of the open packet, and its ERR_PACKETS event
  output logic [PORTS-1:0] close,
  output logic [PORTS-1:0] err_event
);

  // --------------------------------------------------------------------------
  // Prescaler
  // --------------------------------------------------------------------------

  logic [7:0] prescale;
  logic       tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 8'd1;
    end
  end

  assign tick = (prescale == 8'd255);

  // --------------------------------------------------------------------------
  // Counts and close
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][7:0] count;
  logic [PORTS-1:0]      clear;
  logic [PORTS-1:0]      close_request;
  logic [PORTS-1:0]      closed;

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // The count is cleared from the framing stage's registered valid, never
    // from the rx_valid pin, which starts the worst input paths. Lack of
    // credit clears it only while the port is enabled, so that a sender
    // stopped inside a packet after its port was disabled is still closed.
    assign clear[p] = ~frame_open[p] | frame_valid[p] | (enable[p] & ~credit_held[p]) | (timeout == 8'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[p]         <= '0;
        close_request[p] <= 1'b0;
        closed[p]        <= 1'b0;
      end else begin
        if (clear[p]) begin
          count[p] <= '0;
        end else if (tick) begin
          count[p] <= count[p] + 8'd1;
        end
        close_request[p] <= ~clear[p] & tick & ({1'b0, count[p]} + 9'd1 >= {1'b0, timeout});
        closed[p]        <= close[p];
      end
    end

    // A flit at the framing stage wins over a registered request
    assign close[p]     = close_request[p] & ~frame_valid[p];
    assign err_event[p] = closed[p] & open_forwarded[p];

  end

endmodule
