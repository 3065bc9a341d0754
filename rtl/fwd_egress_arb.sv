// ----------------------------------------------------------------------------
// fwd_egress_arb.sv    Egress arbiter, four classes, packet lock
// ----------------------------------------------------------------------------

module fwd_egress_arb
  import fwd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      req,
  input  logic [PORTS-1:0][1:0] req_prio,
  input  logic [PORTS-1:0]      release_lock,
  output logic [PORTS-1:0]      grant
);

  localparam int CLASSES = 4;

  logic [CLASSES-1:0][PORTS-1:0] class_req;
  logic [CLASSES-1:0][PORTS-1:0] class_pick;
  logic [CLASSES-1:0][PORTS-1:0] last_grant;
  logic [PORTS-1:0]              pick;
  logic [1:0]                    pick_class;
  logic                          free;

  // --------------------------------------------------------------------------
  // Round robin within each class
  // --------------------------------------------------------------------------

  // The first requester above the last one granted wins, else the lowest
  // requester. last_grant is one-hot, so (last - 1) masks everything below it.
  function automatic logic [PORTS-1:0] round_robin(
    input logic [PORTS-1:0] request,
    input logic [PORTS-1:0] last
  );
    logic [PORTS-1:0] above;
    above = request & ~(last | (last - 1'b1));
    if (|above) begin
      return above & (~above + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // Requests by class
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    for (genvar i = 0; i < PORTS; i++) begin : g_source
      assign class_req[c][i] = req[i] & (req_prio[i] == 2'(c));
    end
    assign class_pick[c] = round_robin(class_req[c], last_grant[c]);
  end

  // --------------------------------------------------------------------------
  // Highest requesting class
  // --------------------------------------------------------------------------

  always_comb begin
    pick       = '0;
    pick_class = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (|class_req[c]) begin
        pick       = class_pick[c];
        pick_class = 2'(c);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant register
  // --------------------------------------------------------------------------

  // The releasing cycle counts as free, so the next grant is registered at
  // the same edge that drops the lock.
  assign free = ~|grant | |(grant & release_lock);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
    end else if (free) begin
      grant <= pick;
    end
  end

  // Last grant of each class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CLASSES; c++) begin
        last_grant[c] <= PORTS'(1) << (PORTS - 1);
      end
    end else if (free && |pick) begin
      last_grant[pick_class] <= pick;
    end
  end

endmodule
